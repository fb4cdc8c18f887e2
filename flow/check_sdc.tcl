# Delivered constraints in a plain timer session

set sdc_file $::env(CHECK_SDC)

# Read the hand-off views
foreach lib $::env(CHECK_LIBERTY) {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)
read_spef $::env(CHECK_SPEF)

# Refuse sourced files
# The chip's timer has neither the sign-off helper nor the design's own scripts, so a delivered file
# that sources one must stop here, even on this machine, where the helper exists.
rename source unchecked_source
proc source {args} {
  error "check_sdc: the file sources [lindex $args end]"
}
puts "check_sdc: reading $sdc_file"
set failed [catch {read_sdc $sdc_file} message]
rename source {}
rename unchecked_source source
if {$failed} {
  puts "check_sdc: error: $message"
  exit 1
}
puts "check_sdc: read $sdc_file"

# Report the clocks and the worst slack
foreach clock [all_clocks] {
  set ports [lmap pin [get_property $clock sources] {get_full_name $pin}]
  puts "check_sdc: clock [get_name $clock] period [get_property $clock period] on [join $ports]"
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
puts "check_sdc: done"
