# Wetland-DEMUX synthesis

set out_dir [lindex $argv 0]
set sources [lrange $argv 1 end]
source [file join [file dirname [info script]] synth_setup.tcl]

# Synthesize
synthesize -stages $out_dir/stages

# Write netlist and reports
write_netlist $out_dir/wetland_demux.v
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 -format end > $out_dir/endpoints.txt
report_checks > $out_dir/worst_path.txt

# Report worst paths per unit
set units {}
foreach cell [get_cells *] {
  if {[regexp {^(u_[A-Za-z0-9_]+)\.} [get_full_name $cell] -> unit]} {
    dict set units $unit 1
  }
}
close [open $out_dir/unit_paths.txt w]
foreach unit [lsort [dict keys $units]] {
  report_checks -to [get_cells $unit.*] -format end -path_count 3 >> $out_dir/unit_paths.txt
}
