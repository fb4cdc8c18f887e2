# Clock tree figures

set design wetland_demux
set modes {func shift}
set corners {slow fast}
set clocks {core_clk fabric_clk}

proc stop {message} {
  puts "clock_trees: FAIL, $message"
  exit 1
}

if {![info exists ::env(DEF)] || ![file readable $::env(DEF)]} {
  stop "no readable layout in DEF"
}
set def_file $::env(DEF)

# Measure each scene in a session of its own
# The timer of one session mixes the corners of several scenes in its arrivals, so every mode and corner
# is read alone, as sign-off does, and this session only gathers the rows.
if {![info exists ::env(CLOCK_SCENE)]} {
  set tree_rows {}
  set lead_rows {}
  foreach mode $modes {
    foreach corner $corners {
      set ::env(CLOCK_SCENE) "$mode $corner"
      puts "clock_trees: measuring $mode at the $corner corner"
      if {[catch {exec [info nameofexecutable] -exit -no_splash -threads [ord::thread_count] [info script] 2>@1} output]} {
        puts $output
        stop "the session for $mode at the $corner corner failed"
      }
      foreach line [split $output "\n"] {
        if {[regexp {^clock_trees: tree (.*)$} $line -> row]} {
          lappend tree_rows $row
        } elseif {[regexp {^clock_trees: lead (.*)$} $line -> row]} {
          lappend lead_rows $row
        } elseif {[regexp {^clock_trees: note} $line]} {
          puts $line
        }
      }
    }
  }
  unset ::env(CLOCK_SCENE)
  if {[llength $tree_rows] != [llength $modes] * [llength $corners] * [llength $clocks]} {
    stop "[llength $tree_rows] tree figures where [expr {[llength $modes] * [llength $corners] * [llength $clocks]}] were due"
  }

  # Print the tables
  puts ""
  puts "Clock insertion delay and spread of the rising arrivals at clock pins (ns, no derate)"
  puts [format "%-6s %-6s %-11s %9s %6s %8s %8s %8s %8s %10s" mode corner clock registers srams min mean max \
    spread "reg spread"]
  foreach row $tree_rows {
    puts [format "%-6s %-6s %-11s %9d %6d %8.3f %8.3f %8.3f %8.3f %10.3f" {*}$row]
  }
  puts ""
  puts "SRAM clock pin lead over its port row (ns, positive when the SRAM is clocked first)"
  puts [format "%-6s %-6s %-40s %8s %5s %8s %8s %8s %8s %8s" mode corner sram clock row "row min" "row mean" \
    "row max" lead "to first"]
  foreach row $lead_rows {
    puts [format "%-6s %-6s %-40s %8.3f %5d %8.3f %8.3f %8.3f %8.3f %8.3f" {*}$row]
  }
  puts ""

  # Hold every SRAM ahead of its whole port row
  # The inputs need about 1 ns of hold at the slow corner and get at most one delay cell each, so an SRAM
  # that is not clocked before the first flop of its row fails hold there. The clock paths are the same in
  # both modes and sign-off times hold in both at both corners, so every mode and corner is held.
  set late {}
  foreach row $lead_rows {
    lassign $row mode corner sram
    if {[lindex $row end] <= 0.0} {
      lappend late [format "%s in %s at the %s corner (%.3f ns)" $sram $mode $corner [lindex $row end]]
    }
  }
  if {[llength $late] > 0} {
    stop "[llength $late] SRAM leads over the first flop of the port row are not positive: [join $late {, }]"
  }
  puts "clock_trees: PASS, [llength $tree_rows] tree figures and [llength $lead_rows] SRAM leads from $def_file"
  exit 0
}
lassign $::env(CLOCK_SCENE) mode corner

# Kit views of the corner
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_masters {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set cell_suffix(slow) slow_1p08V_125C
set cell_suffix(fast) fast_1p32V_m40C
set sram_suffix(slow) slow_1p08V_125C
set sram_suffix(fast) fast_1p32V_m55C
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach master $sram_masters {
  read_lef $sram_dir/lef/$master.lef
}
read_liberty $platform_dir/lib/sg13g2_stdcell_$cell_suffix($corner).lib
foreach master $sram_masters {
  read_liberty $sram_dir/lib/${master}_$sram_suffix($corner).lib
}

# Read the layout
if {[catch {read_def $def_file} message]} {
  stop "cannot read $def_file: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $design || [llength [$block getInsts]] == 0} {
  stop "$def_file holds no $design"
}

# Read the mode's constraints
# The derates of the constraints are taken off, so that the figures describe the trees alone.
set constraints_dir constraints
if {[info exists ::env(CONSTRAINTS_DIR)]} {
  set constraints_dir $::env(CONSTRAINTS_DIR)
}
read_sdc $constraints_dir/${design}_$mode.sdc
foreach clock $clocks {
  if {[llength [get_clocks -quiet $clock]] == 0} {
    stop "clock $clock is missing from mode $mode"
  }
}
set_propagated_clock [all_clocks]
set_timing_derate -early 1.0
set_timing_derate -late 1.0

# Set the parasitics
# Without the flow's parasitics for the corner the wires are estimated from the placement.
set spef_variable SPEF_[string toupper $corner]
if {[info exists ::env($spef_variable)] && $::env($spef_variable) ne ""} {
  read_spef $::env($spef_variable)
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  puts "clock_trees: note, $corner parasitics estimated from the placement"
}

# Find the SRAMs and their port rows
# A port row holds the flops that launch into an SRAM input or capture its output, so their clock pins
# are the start points behind its inputs and the clock pins of the end points behind its outputs.
proc clock_pins_of {pins} {
  set clock_pins {}
  foreach cell [get_cells -of_objects $pins] {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin is_register_clock]} {
        lappend clock_pins $pin
      }
    }
  }
  return $clock_pins
}

set srams {}
set sram_pin_names {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  lappend srams $name
  set sram_clock_pins($name) {}
  set row_pins {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$iterm getNet] eq "NULL" || [$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set pin [get_pins -quiet $name/[$mterm getName]]
    if {[llength $pin] == 0} {
      continue
    }
    if {[get_property $pin is_register_clock]} {
      lappend sram_clock_pins($name) $pin
      dict set sram_pin_names [get_full_name $pin] 1
    } elseif {[$mterm getIoType] eq "INPUT"} {
      foreach start [get_fanin -to $pin -startpoints_only -flat] {
        if {[get_property $start is_register_clock]} {
          lappend row_pins $start
        }
      }
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      lappend row_pins {*}[clock_pins_of [get_fanout -from $pin -endpoints_only -flat]]
    }
  }
  set rows($name) {}
  set seen {}
  foreach pin $row_pins {
    set full [get_full_name $pin]
    if {![dict exists $seen $full] && ![string match "$name/*" $full]} {
      dict set seen $full 1
      lappend rows($name) $pin
    }
  }
  if {[llength $sram_clock_pins($name)] == 0} {
    stop "SRAM $name has no clocked pin"
  }
  if {[llength $rows($name)] == 0} {
    stop "SRAM $name has no port row"
  }
}
if {[llength $srams] == 0} {
  stop "no SRAM in $def_file"
}

# Read one clock pin's rising arrival
proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    stop "no clock arrival at [get_full_name $pin] in $::mode at the $::corner corner"
  }
  return $value
}

proc spread {values} {
  set sorted [lsort -real $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [lindex $sorted 0] [expr {$sum / [llength $values]}] [lindex $sorted end]]
}

# Measure each clock
foreach clock $clocks {
  set register_arrivals {}
  set sram_arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[dict exists $sram_pin_names [get_full_name $pin]]} {
      lappend sram_arrivals [arrival $pin]
    } else {
      lappend register_arrivals [arrival $pin]
    }
  }
  if {[llength $register_arrivals] == 0} {
    stop "clock $clock reaches no register in $mode"
  }
  lassign [spread [concat $register_arrivals $sram_arrivals]] first mean last
  lassign [spread $register_arrivals] register_first register_mean register_last
  puts [format "clock_trees: tree %s %s %s %d %d %.4f %.4f %.4f %.4f %.4f" $mode $corner $clock \
    [llength $register_arrivals] [llength $sram_arrivals] $first $mean $last [expr {$last - $first}] \
    [expr {$register_last - $register_first}]]
}

# Measure each SRAM's lead over its port row
foreach name $srams {
  set sram_values {}
  foreach pin $sram_clock_pins($name) {
    lappend sram_values [arrival $pin]
  }
  set row_values {}
  foreach pin $rows($name) {
    lappend row_values [arrival $pin]
  }
  lassign [spread $sram_values] sram_first sram_mean sram_last
  lassign [spread $row_values] row_first row_mean row_last
  puts [format "clock_trees: lead %s %s %s %.4f %d %.4f %.4f %.4f %.4f %.4f" $mode $corner $name $sram_mean \
    [llength $row_values] $row_first $row_mean $row_last [expr {$row_mean - $sram_mean}] \
    [expr {$row_first - $sram_last}]]
}
