# Flow checks

# Read constraints that must all match
# Each object query of the file is wrapped, and one that finds nothing without -quiet stops the run, since
# the timer only warns and then drops the constraint.
proc read_checked_sdc {file} {
  set queries {get_ports get_pins get_cells get_nets get_clocks}
  foreach query $queries {
    rename $query unchecked_$query
    proc $query {args} [string map [list QUERY $query] {
      set found [unchecked_QUERY {*}$args]
      if {[llength $found] == 0 && "-quiet" ni $args} {
        lappend ::unmatched_queries "QUERY $args"
      }
      return $found
    }]
  }
  set ::unmatched_queries {}
  set failed [catch {read_sdc $file} message]
  foreach query $queries {
    rename $query {}
    rename unchecked_$query $query
  }
  if {$failed} {
    error $message
  }
  if {[llength $::unmatched_queries] > 0} {
    error "checks: [llength $::unmatched_queries] queries in $file match nothing, first [lindex $::unmatched_queries 0]"
  }
  puts "checks: every query in $file matches"
}

# Read constraints at the layout's fabric period
proc read_layout_sdc {file} {
  set ::fabric_clk_layout_period $::layout_fabric_period
  read_checked_sdc $file
  unset ::fabric_clk_layout_period
}

# Stop on an unconstrained endpoint
proc check_constrained {report} {
  check_setup -verbose -unconstrained_endpoints > $report
  set channel [open $report]
  set text [string trim [read $channel]]
  close $channel
  if {$text ne ""} {
    set lines [split $text \n]
    error "checks: [lindex $lines 0] [join [lrange $lines 1 3] {, }]"
  }
  puts "checks: no unconstrained endpoint"
}

# Stop on an unconnected supply pin
proc check_supplies {} {
  set loose {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $loose] > 0} {
    error "checks: [llength $loose] supply pins are unconnected, first [lindex $loose 0]"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
  puts "checks: every supply pin is connected"
}

# Stop on a macro off its place
proc check_macros {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "checks: macro $name is not fixed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] \
      || [$box yMax] > [$die yMax]} {
      error "checks: macro $name lies outside the die"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
      error "checks: macro $name is off the manufacturing grid"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        error "checks: macros $name and [$other getName] overlap"
      }
    }
    lappend macros $inst
  }
  puts "checks: [llength $macros] macros fixed, inside the die and apart"
}
