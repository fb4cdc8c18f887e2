# ECO netlist patch

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] settings_route.tcl]
source [file join [file dirname [info script]] settings_eco.tcl]
read_db $results/10_final.odb
set block [ord::get_db_block]
set db [ord::get_db]
set ::clock_tree_built 1
read_timing
source $rc_script

# Time release 1.0 as routed
time_extracted 1_patch
report_figures before

set patch [read_patch $eco_patch]
puts [format "eco_patch: %d nets, %d gates, %d registers and %d endpoints in %s" [llength [dict get $patch nets]] \
  [llength [dict get $patch cells]] [llength [dict get $patch registers]] [llength [dict get $patch endpoints]] $eco_patch]

# Create the new nets
foreach name [dict get $patch nets] {
  if {[$block findNet [db_name $name]] ne "NULL"} {
    error "eco_patch: net $name already exists"
  }
  odb::dbNet_create $block [db_name $name]
}

# Resolve a net reference of the patch
# A constant gets a tie cell of its own, which is placed next to its load later.
set tie_count 0
proc patch_net {reference} {
  global block db tie_count tie_prefix tie_net_prefix
  if {[llength $reference] == 2 && [lindex $reference 0] eq "driver"} {
    return [driver_net [lindex $reference 1]]
  }
  if {[llength $reference] == 2 && [lindex $reference 0] eq "const"} {
    set value [lindex $reference 1]
    set master [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]
    set tie [odb::dbInst_create $block [$db findMaster $master] $tie_prefix$tie_count]
    set net [odb::dbNet_create $block $tie_net_prefix$tie_count]
    eco_connect [output_iterm $tie] $net
    incr tie_count
    return $net
  }
  set net [$block findNet [db_name $reference]]
  if {$net eq "NULL"} {
    error "eco_patch: the patch names a net $reference that is neither new nor in the layout"
  }
  return $net
}

proc connect_pins {inst pins} {
  dict for {pin reference} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco_patch: [$inst getName] ([[$inst getMaster] getName]) has no pin $pin"
    }
    eco_connect $iterm [patch_net $reference]
  }
}

# Create the new gates
set added 0
foreach cell [dict get $patch cells] {
  set master [$db findMaster [dict get $cell master]]
  if {$master eq "NULL"} {
    error "eco_patch: no cell [dict get $cell master]"
  }
  set inst [odb::dbInst_create $block $master [db_name [dict get $cell name]]]
  if {$inst eq "NULL"} {
    error "eco_patch: cell [dict get $cell name] already exists"
  }
  connect_pins $inst [dict get $cell pins]
  incr added
}

# Create the new registers as scan flops
# Each register takes the scan twin of its cell, as the scan swap of release 1.0 did. Its clock pin joins
# the root of its clock branch and its scan enable the scan enable port until the place stage hangs them on
# new leaf buffers.
set scan_net [[$block findBTerm $scan_enable] getNet]
set registers 0
foreach register [dict get $patch registers] {
  set name [dict get $register name]
  set twin_name [regsub {^sg13g2_d} [dict get $register master] sg13g2_sd]
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL" || [$twin findMTerm SCD] eq "NULL"} {
    error "eco_patch: [dict get $register master] of $name has no scan twin"
  }
  set inst [odb::dbInst_create $block $twin [db_name $name]]
  if {$inst eq "NULL"} {
    error "eco_patch: register $name already exists"
  }
  connect_pins $inst [dict get $register pins]
  if {[dict exists $register reset] && [dict get $register reset] ne "null"} {
    eco_connect [$inst findITerm RESET_B] [patch_net [dict get $register reset]]
  }
  set clock [dict get $register clock]
  set gate [expr {[dict exists $clock gate] ? [dict get $clock gate] : "null"}]
  if {$gate ne "null" && $gate ne ""} {
    set gate_inst [find_inst $gate]
    if {$gate_inst eq "NULL"} {
      error "eco_patch: no clock gate $gate for $name"
    }
    set root [[$gate_inst findITerm GCLK] getNet]
  } else {
    set root [[$block findBTerm [dict get $clock port]] getNet]
  }
  eco_connect [$inst findITerm CLK] $root
  eco_connect [$inst findITerm SCE] $scan_net
  foreach pin {D Q RESET_B} {
    if {[[$inst findITerm $pin] getNet] eq "NULL"} {
      error "eco_patch: register $name has no net on $pin"
    }
  }
  incr registers
  incr added
}
incr added $tie_count

# Reconnect the changed endpoints
# The nets that lose a load are kept, and their drivers are the first candidates of the sweep.
set candidates {}
foreach endpoint [dict get $patch endpoints] {
  set inst [find_inst [dict get $endpoint inst]]
  if {$inst eq "NULL"} {
    error "eco_patch: no instance [dict get $endpoint inst] for an endpoint"
  }
  set iterm [$inst findITerm [dict get $endpoint pin]]
  if {$iterm eq "NULL"} {
    error "eco_patch: [dict get $endpoint inst] has no pin [dict get $endpoint pin]"
  }
  set old [$iterm getNet]
  eco_connect $iterm [patch_net [dict get $endpoint net]]
  if {$old ne "NULL"} {
    foreach driver [$old getITerms] {
      if {[$driver isOutputSignal]} {
        lappend candidates [[$driver getInst] getName]
      }
    }
  }
}
puts "eco_patch: [llength [dict get $patch endpoints]] endpoints reconnected"

# Sweep the dead gates
# A gate is dead when none of its outputs reaches a pin or a port. Registers, clock gates, macros, fill,
# diodes and ties of a live net are kept. Removing a gate can kill its drivers, so the sweep goes on from
# them. Diodes on a net that is left without a driver or a load go with it.
proc dead {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_fill $inst] || [is_sequential $master]} {
    return 0
  }
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    incr outputs
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
    foreach other [$net getITerms] {
      if {$other ne $iterm && [[[$other getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
        return 0
      }
    }
  }
  return [expr {$outputs > 0}]
}

set removed {}
set queue $candidates
while {[llength $queue] > 0} {
  set queue [lassign $queue name]
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![dead $inst]} {
    continue
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isSpecial] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lappend inputs $net
    }
    eco_disconnect $iterm
  }
  lappend removed [$inst getName]
  puts "eco_patch: removed [$inst getName] ([[$inst getMaster] getName])"
  odb::dbInst_destroy $inst

  # Follow the nets that lost this load
  foreach net $inputs {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend queue [[$iterm getInst] getName]
      }
    }
  }
}

# Drop the nets that are left empty, and the diodes on them
set diodes 0
set dropped_nets 0
foreach name [dict keys $::touched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]] > 0} {
    continue
  }
  set antenna {}
  set live 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
      lappend antenna [$iterm getInst]
    } else {
      set live 1
    }
  }
  if {$live} {
    continue
  }
  foreach inst $antenna {
    lappend removed [$inst getName]
    puts "eco_patch: removed [$inst getName] ([[$inst getMaster] getName])"
    odb::dbInst_destroy $inst
    incr diodes
  }
  dict unset ::touched_nets $name
  odb::dbNet_destroy $net
  incr dropped_nets
}
puts "eco_patch: $added cells added ($registers registers, $tie_count ties), [llength $removed] removed ($diodes diodes), $dropped_nets empty nets dropped"

# Check the patched netlist
global_connect
check_supplies
set unplaced 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    incr unplaced
  }
}
puts "eco_patch: $unplaced cells wait for placement"

write_db $eco_results/1_patch.odb
