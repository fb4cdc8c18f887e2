# Stage report

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] checks.tcl]
set_thread_count $threads
set stage $::env(REPORT_STAGE)
set mode $::env(REPORT_MODE)
read_db $results/$stage.odb
foreach lib $libs(slow) {
  read_liberty $lib
}
read_layout_sdc [set sdc_$mode]
source $rc_script
set_routing_layers -signal $min_routing_layer-$max_routing_layer
estimate_parasitics -placement
set prefix $results/${stage}_$mode

# Report setup at the slow corner
puts "report: $stage in $mode at the slow corner"
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -format end > $prefix.endpoints.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 3 > $prefix.worst.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.limits.rpt

# Estimate congestion in the main mode
# The adjustments are set only here, after placement, because the placer reads them too and would
# swell the cells by them.
if {$mode eq "func"} {
  foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -allow_congestion -congestion_report_file $prefix.congestion.rpt
}
