# ECO final database

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] settings_route.tcl]
source [file join [file dirname [info script]] settings_eco.tcl]
read_db $eco_results/4_repair.odb
set ::clock_tree_built 1
read_timing
source $rc_script

# Compare with release 1.0
# Old cells must keep their places, so a moved old cell stops the run.
set changes [report_changes final $base_def]
if {[dict get $changes moved] > 0} {
  error "final: [dict get $changes moved] cells of release 1.0 moved"
}

# Check the layout
check_placement -verbose
detailed_route -check_only -output_drc $eco_results/10_final_drc.rpt
puts "final: [count_lines $eco_results/10_final_drc.rpt {violation type:*}] router violations"
puts "final: [check_antennas -report_file $eco_results/10_final_antennas.rpt] antenna violations"
puts "final: [check_wiring] wiring faults"
global_connect
check_supplies

# Time the extracted layout
time_extracted 10_final
report_figures final
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators > $eco_results/10_final_limits.rpt
puts "final: [count_lines $eco_results/10_final_limits.rpt *VIOLATED*] slew, capacitance and fanout violations"

# Write the views
# The netlist leaves out the fill cells, which have no logic.
write_db $eco_results/10_final.odb
write_def $eco_results/final.def
write_verilog -remove_cells $fill_cells $eco_results/final.v
