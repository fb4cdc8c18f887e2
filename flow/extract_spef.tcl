# Hand-off parasitics

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads
set corner $::env(HANDOFF_CORNER)
set spef $::env(HANDOFF_DIR)/${level}_$corner.spef

# Read the final layout
foreach lib $libs($corner) {
  read_liberty $lib
}
read_db $results/10_final.odb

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

# Extract at nominal RC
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
