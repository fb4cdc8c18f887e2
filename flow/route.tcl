# Routing

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] settings_route.tcl]
set_thread_count $threads
set step $::env(ROUTE_STEP)
if {$step eq "global"} {
  read_db $results/7_cts.odb
} else {
  read_db $results/8_grt.odb
}
set ::clock_tree_built 1
read_timing
set_dont_use $dont_use_cells
source $rc_script
set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

if {$step eq "global"} {
  # Route globally
  global_route -congestion_iterations $grt_congestion_iterations \
    -congestion_report_file $results/8_grt_congestion.rpt
  estimate_parasitics -global_routing
  report_figures routed

  # Repair on the global routes
  # Each repair moves a few cells, whose nets are routed again around the legalizer.
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  report_figures grt

  # Protect the gates against long wires
  repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
  check_antennas -report_file $results/8_grt_antennas.rpt

  # Check the cells
  check_placement -verbose
  global_connect
  check_supplies

  write_db $results/8_grt.odb
} else {
  # Fill the rows
  # Fill placed ahead of the detailed route is routed around and stays clean.
  filler_placement $fill_cells
  global_connect
  check_placement -verbose

  # Route in detail
  detailed_route -output_drc $results/9_route_drc.rpt -droute_time_limit $droute_time_limit -verbose 1
  detailed_route -check_only -output_drc $results/9_route_check.rpt
  puts "route: [count_lines $results/9_route_check.rpt {violation type:*}] router violations left"

  # Check the wiring
  puts "route: [check_antennas -report_file $results/9_route_antennas.rpt] antenna violations left"
  puts "route: [check_wiring] wiring faults"
  global_connect
  check_supplies

  # Report the routed design
  extract_parasitics -for_timing -ext_model_file $rcx_rules
  report_figures route

  write_db $results/9_route.odb
}
