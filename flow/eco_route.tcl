# ECO routing

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] settings_route.tcl]
source [file join [file dirname [info script]] settings_eco.tcl]
read_db $eco_results/2_place.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_timing
set_dont_use $dont_use_cells
source $rc_script
set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Count the nets that lost their wires
# The earlier stages took the wire and guides off every net whose pins changed.
set rerouted [open_nets]
puts "eco_route: [llength $rerouted] nets to route"

# Route the open nets globally
# The incremental route plans only the nets without guides, around the congestion of the others.
global_route -start_incremental
global_route -end_incremental

# Route in detail
detailed_route -output_drc $eco_results/3_route_drc.rpt -droute_time_limit $droute_time_limit -verbose 1

# Repeat the routes of nets that break antenna rules
# New long wires can break the rules again, so each round repairs the antennas and routes their nets anew.
for {set round 0} {$round < $antenna_rounds} {incr round} {
  set violations [check_antennas -report_file $eco_results/3_route_antennas.rpt]
  puts "eco_route: $violations antenna violations after round $round"
  if {$violations == 0} {
    break
  }
  global_route -start_incremental
  repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
  global_route -end_incremental
  detailed_route -output_drc $eco_results/3_route_drc.rpt -droute_time_limit $droute_time_limit -verbose 1
}

# Check the wiring
detailed_route -check_only -output_drc $eco_results/3_route_check.rpt
puts "eco_route: [count_lines $eco_results/3_route_check.rpt {violation type:*}] router violations left"
puts "eco_route: [check_antennas -report_file $eco_results/3_route_antennas.rpt] antenna violations left"
puts "eco_route: [check_wiring] wiring faults"
puts "eco_route: [llength [open_nets]] nets left without wire, [llength $rerouted] routed"
global_connect
check_supplies

# Report the routed design
time_extracted 3_route
report_figures route

write_db $eco_results/3_route.odb
