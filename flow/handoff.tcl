# Hand-off timing view

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] checks.tcl]
set_thread_count $threads
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set handoff $::env(HANDOFF_DIR)
set view $handoff/${level}_${mode}_$corner

# Read one corner
# With two corners loaded, the fast view would get the slow corner's clock-to-output.
foreach lib $libs($corner) {
  read_liberty $lib
}
read_db $results/10_final.odb
read_spef $::env(HANDOFF_DIR)/${level}_$corner.spef

# Constrain the mode
set ::clock_tree_built 1
read_checked_sdc $::env(HANDOFF_SDC)
report_worst_slack -max
report_worst_slack -min

# Write the model
write_timing_model -library_name ${level}_${mode}_$corner -cell_name $design $view.lib

# Name the operating conditions
set channel [open $view.lib]
set text [read $channel]
close $channel
regexp {nom_process : ([-\d.]+);} $text -> process
regexp {nom_temperature : ([-\d.]+);} $text -> temperature
regexp {nom_voltage : ([-\d.]+);} $text -> voltage
set conditions [join [list \
  "  operating_conditions ($corner_suffix($corner)) \{" \
  "    process : $process;" \
  "    temperature : $temperature;" \
  "    voltage : $voltage;" \
  "  \}" \
  "  default_operating_conditions : $corner_suffix($corner);"] \n]
if {![regsub {\n(  nom_voltage : [^\n]*)\n} $text "\n\\1\n$conditions\n" text]} {
  error "handoff: no nominal voltage in $view.lib"
}
set channel [open $view.lib w]
puts -nonewline $channel $text
close $channel
puts "handoff: $view.lib in $mode mode at $corner_suffix($corner), $voltage V, $temperature C"
