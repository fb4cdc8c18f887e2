# SRAM input delay cells

source [file join [file dirname [info script]] .. flow settings.tcl]
set def $::env(CHECK_DEF)
set delay_cells {^sg13g2_dlygate}
set buffer_cells {^sg13g2_buf_}

proc stop {message} {
  puts "check_sram_inputs: FAIL, $message"
  exit 1
}

# Read the final layout
read_lef $tech_lef
foreach lef $lefs {
  read_lef $lef
}
if {[catch {read_def $def} message]} {
  stop "cannot read $def: $message"
}
set block [ord::get_db_block]
puts "check_sram_inputs: reading $def"

# Count the delay cells ahead of each SRAM input
# The SRAM clock leads its port rows so that each input needs at most one delay cell for hold. The walk
# goes back from the pin through buffers and delay cells to the launching flip-flop.
set inputs 0
set counts {}
set over {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    incr inputs
    set delays 0
    set net [$iterm getNet]
    while {$net ne "NULL"} {
      set driver ""
      foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
          set driver [$pin getInst]
        }
      }
      if {$driver eq ""} {
        break
      }
      set master [[$driver getMaster] getName]
      if {[regexp $delay_cells $master]} {
        incr delays
      } elseif {![regexp $buffer_cells $master]} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
    dict incr counts $delays
    if {$delays > 1} {
      lappend over "[$inst getName]/[[$iterm getMTerm] getName] ($delays)"
    }
  }
}
if {$inputs == 0} {
  stop "no SRAM input in $def"
}

# Report
foreach delays [lsort -integer [dict keys $counts]] {
  puts "check_sram_inputs: [dict get $counts $delays] SRAM inputs behind $delays delay cells"
}
if {[llength $over] > 0} {
  stop "[llength $over] SRAM inputs have more than one delay cell, first [lindex $over 0]"
}
puts "check_sram_inputs: PASS, $inputs SRAM inputs with at most one delay cell each"
