# Final database

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] settings_route.tcl]
set_thread_count $threads
read_db $results/9_route.odb
set ::clock_tree_built 1
read_timing
source $rc_script

# Check the layout
check_placement -verbose
detailed_route -check_only -output_drc $results/10_final_drc.rpt
puts "final: [count_lines $results/10_final_drc.rpt {violation type:*}] router violations"
puts "final: [check_antennas -report_file $results/10_final_antennas.rpt] antenna violations"
puts "final: [check_wiring] wiring faults"
global_connect
check_supplies

# Time the extracted layout
extract_parasitics -for_timing -ext_model_file $rcx_rules
report_figures final
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/10_final_limits.rpt
puts "final: [count_lines $results/10_final_limits.rpt *VIOLATED*] slew, capacitance and fanout violations"

# Write the views
# The netlist leaves out the fill cells, which have no logic.
write_db $results/10_final.odb
write_def $results/final.def
write_verilog -remove_cells $fill_cells $results/final.v
