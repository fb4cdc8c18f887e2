# Delivered constraints

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] checks.tcl]
set_thread_count $threads
set mode $::env(HANDOFF_MODE)
set handoff $::env(HANDOFF_DIR)
set sdc_file $handoff/${level}_$mode.sdc

# Read both corners
# The reference pins are chosen nearest the mean clock arrival at every corner loaded, so one file serves
# the slow and the fast parasitics.
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $libs($corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $results/10_final.odb
foreach corner {slow fast} {
  read_spef -corner $corner $handoff/${level}_$corner.spef
}

# Constrain the mode behind the built tree
set ::clock_tree_built 1
read_checked_sdc [set sdc_$mode]
report_worst_slack -max
report_worst_slack -min
write_sdc -digits 4 $sdc_file.raw

# Drop the library name from the drivers
# The writer names the library of each driving cell, which a session at the fast corner does not have.
set raw [open $sdc_file.raw]
set text [read $raw]
close $raw
file delete $sdc_file.raw
regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 } text
set channel [open $sdc_file w]
puts -nonewline $channel $text
close $channel

# Report the resolved references
set references [dict create]
foreach line [split $text \n] {
  set pattern {^set_(?:input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]}
  if {[regexp $pattern $line -> clock pin]} {
    dict incr references "$clock $pin"
  }
}
dict for {reference count} $references {
  lassign $reference clock pin
  puts "write_sdc: $count $clock port delays against $pin"
}
puts "write_sdc: $sdc_file in $mode mode"
