# Back-end settings

# Run
# The back end runs on eight threads, pinned so that its results repeat.
set threads 8
set corners {slow fast}

# Cells kept out of repair
# Hold repair takes the largest delay cell alone. Built from the two smaller ones, it strung two cells
# ahead of some SRAM inputs (run S15), where the specification allows one.
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1}

# The kit's fanout limit holds on clock and scan enable nets too.
set max_fanout 8

# Clock tree
set cts_max_skew 0.2
set small_clock_buffer sg13g2_buf_4

# SRAM clock branches
# Each SRAM's clock pins hang on a short chain of buffers from an upper tree net, so that they arrive
# sram_clock_lead ahead of the mean of their port rows at the slow corner.
set sram_clock_lead 0.6
set sram_lead_tolerance 0.05
set sram_clock_buffer sg13g2_buf_8
set sram_chain_buffer sg13g2_buf_2
set sram_chain_limit 6
set sram_branch_tries 6
set sram_branch_reach 500

# ADC pin registers
# Their branch leads the rest of the tree by adc_clock_lead at the slow corner, which shortens the hold
# that the samples need at the pins by as much and stays within the port skew limit.
set adc_clock_lead 0.35
set adc_clock_buffer sg13g2_buf_8

# A delay cell ahead of each ADC pin register keeps the hold that the samples need at the pins within what
# the integration notes publish.
set adc_delay_cell sg13g2_dlygate4sd2_1

# A first guess of the branch delay per micron from the tree net, in ns.
set branch_per_um 0.0003

# Timing repair
# The SRAM clock pins carry 0.1 ns of hold uncertainty on top of the clock's 0.05 ns.
set setup_margin 0.0
set hold_margin 0.05
set sram_hold_uncertainty 0.15

# Global route
set grt_congestion_iterations 100

# Antennas
set antenna_diode sg13g2_antennanp
set antenna_ratio_margin 10

# Detailed route
set droute_time_limit 2400

# Fill
# Decap cells break the kit's Metal1 spacing rule M1.b, so the rows get plain fill cells only.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Final views
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set layer_map $platform_dir/sg13g2.map
set cell_gds [list $platform_dir/gds/sg13g2_stdcell.gds]
foreach master $sram_masters {
  lappend cell_gds $sram_dir/gds/$master.gds
}

# Timing views
# Both modes are timed at both corners in one session. The functional mode comes first, so that commands
# that name no scene take its slow corner.
proc read_timing {} {
  global corners libs
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $libs($corner) {
      read_liberty -corner $corner $lib
    }
  }
  read_modes
}

proc read_modes {} {
  global corners libs sdc_func sdc_shift
  set_mode func
  read_layout_sdc $sdc_func
  set_mode shift
  read_checked_sdc $sdc_shift
  foreach corner $corners {
    if {[sta::find_scene shift_$corner] eq "NULL"} {
      define_scene shift_$corner -mode shift -liberty $libs($corner)
    }
  }
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    sram_hold_margin
  }
  set_mode func
}

# Ask more hold of the SRAM inputs
# Repair leaves the SRAM inputs with less hold slack than sign-off reads, so their clock pins get an
# uncertainty of their own in both modes. It replaces the clock's, which it includes.
proc sram_hold_margin {} {
  global sram_hold_uncertainty
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
          continue
        }
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        if {[get_property $pin is_register_clock]} {
          lappend pins $pin
        }
      }
    }
  }
  foreach mode {shift func} {
    set_mode $mode
    set_clock_uncertainty -hold $sram_hold_uncertainty $pins
  }
  puts "timing: [llength $pins] SRAM clock pins ask for $sram_hold_uncertainty ns of hold uncertainty"
}

# Stage figures
proc report_figures {stage} {
  foreach scene [sta::scenes] {
    set name [$scene name]
    set mode [expr {[string match shift_* $name] ? "shift" : "func"}]
    set corner [string map {shift_ ""} $name]
    set figures {}
    foreach side {max min} {
      lappend figures [expr {[sta::worst_slack_scene $scene $side] * 1e9}]
      lappend figures [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e9}]
    }
    puts [format "%s: %-5s %-4s setup wns %7.3f tns %9.3f, hold wns %7.3f tns %9.3f" $stage $mode $corner \
      {*}$figures]
  }
  set cells 0
  set area 0.0
  set hold_cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} {
      continue
    }
    incr cells
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[string match sg13g2_dlygate* [$master getName]]} {
      incr hold_cells
    }
  }
  puts [format "%s: %d cells, %.0f um2 of cells, %d delay cells" $stage $cells $area $hold_cells]
  report_read_ports $stage
}

# Worst setup slack of each peak table read port
proc report_read_ports {stage} {
  global peak_table_instance read_data_register
  set worst {}
  set pattern [format {^%s\.%s\\\[} $peak_table_instance $read_data_register]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[regexp $pattern $name -> port]} {
      set slack [get_property [get_pins $name/D] slack_max]
      if {![dict exists $worst $port] || $slack < [dict get $worst $port]} {
        dict set worst $port $slack
      }
    }
  }
  if {[dict size $worst] == 0} {
    error "$stage: no read data register of $peak_table_instance"
  }
  foreach port [lsort -integer [dict keys $worst]] {
    puts [format "%s: peak table read port R%d worst setup slack %.3f ns" $stage $port [dict get $worst $port]]
  }
}

# Lines of a report that match a pattern
proc count_lines {file pattern} {
  set channel [open $file]
  set count [llength [lsearch -all [split [read $channel] \n] $pattern]]
  close $channel
  return $count
}
