# Placement

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] checks.tcl]
set_thread_count $threads
read_db $results/5_grid.odb
foreach lib $libs(slow) {
  read_liberty $lib
}
read_checked_sdc $sdc_func
source $rc_script
set_routing_layers -signal $min_routing_layer-$max_routing_layer
check_macros

# Remove the synthesis buffers
# They were chosen before the cells had places, so repair builds them again from the placement. Port
# buffers stay, because every port needs one, and the names are listed because remove_buffers with no
# name strips every buffer.
set buffers {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![get_property [get_lib_cells */[$master getName]] is_buffer]} {
    continue
  }
  set at_port 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getSigType] ni {POWER GROUND} && $net ne "NULL" && [llength [$net getBTerms]] > 0} {
      set at_port 1
    }
  }
  if {!$at_port} {
    lappend buffers [$inst getName]
  }
}
puts "place: removing [llength $buffers] synthesis buffers"
if {[llength $buffers] > 0} {
  remove_buffers {*}$buffers
}

# Place the cells with the pins free
global_placement -skip_io -density $place_density

# Place the pins near their cells
set placing 1
source [file join [file dirname [info script]] pin_place.tcl]

# Stitch the scan chains by location
source [file join [file dirname [info script]] scan_stitch.tcl]

# Buffer the ports
# Sign-off wants a buffer between every switching port and the logic, and synthesis leaves most ports
# without one. The scan inputs reach logic only once the chains are stitched, so the buffers go in now,
# and the second placement puts them next to their pins.
buffer_ports -inputs -outputs

# Place again for timing
global_placement -timing_driven -density $place_density

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design

# Legalize
detailed_placement
check_placement -verbose
global_connect
check_supplies
check_constrained $results/6_place_unconstrained.rpt

# Report the placed design
report_worst_slack -max
report_tns

write_db $results/6_place.odb
write_def $results/6_place.def
write_verilog $results/6_place.v
