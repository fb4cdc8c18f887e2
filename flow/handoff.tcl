# Hand-off timing view

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] checks.tcl]
set_thread_count $threads
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set handoff $::env(HANDOFF_DIR)
set spef $handoff/${design}_$corner.spef
set view $handoff/${design}_${mode}_$corner

# Read one corner
# With two corners loaded, the fast view would get the slow corner's clock-to-output.
foreach lib $libs($corner) {
  read_liberty $lib
}
read_db $results/10_final.odb

# Extract the parasitics
# The functional session of each corner extracts and writes its SPEF, and the shift session reads that
# file, so both models see the same wires.
if {$mode eq "func"} {
  # Restore the kit's via resistance
  # The flow's wire settings leave the cuts at a tenth of the technology LEF's values, which sign-off
  # extracts with.
  set tech [ord::get_db_tech]
  set layer NULL
  set channel [open $tech_lef]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer [$tech findLayer $name]
    } elseif {[regexp {^\s*END\s} $line]} {
      set layer NULL
    } elseif {$layer ne "NULL" && [$layer getType] eq "CUT" \
      && [regexp {^\s*RESISTANCE\s+([\d.]+)\s*;} $line -> ohms]} {
      $layer setResistance $ohms
      puts "handoff: [$layer getName] at $ohms ohm a cut"
    }
  }
  close $channel

  extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
  write_spef $spef.raw

  # Scale the capacitance to the corner
  # The kit's rules are nominal, so max RC (x 1.12) and min RC (x 0.88) are set through the SPEF's
  # capacitance unit, as sign-off does.
  set capacitance_scale(slow) 1.12
  set capacitance_scale(fast) 0.88
  set raw [open $spef.raw]
  set scaled [open $spef w]
  while {[gets $raw line] >= 0} {
    if {[string match {\*C_UNIT *} $line]} {
      puts $scaled "*C_UNIT $capacitance_scale($corner) PF"
      break
    }
    puts $scaled $line
  }
  fcopy $raw $scaled
  close $raw
  close $scaled
  file delete $spef.raw
  puts "handoff: $spef with capacitance x $capacitance_scale($corner)"
}
read_spef $spef

# Constrain the mode
set ::clock_tree_built 1
read_checked_sdc $::env(HANDOFF_SDC)
report_worst_slack -max
report_worst_slack -min

# Write the model
write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design $view.lib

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
