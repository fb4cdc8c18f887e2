# Fabric clock and AXI port slack

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow checks.tcl]
set_thread_count $threads
read_db $results/10_final.odb
foreach lib $libs(slow) {
  read_liberty $lib
}

# Time the specified period on the hand-off parasitics
# The functional constraints are read without the layout's fabric target, so fabric_clk has its
# specified period, as in sign-off.
set ::clock_tree_built 1
read_checked_sdc $sdc_func
read_spef $::env(REPORT_SPEF)
set period [get_property [get_clocks fabric_clk] period]
puts [format "fabric_timing: fabric_clk at %.3f ns, slow corner, parasitics of %s" $period $::env(REPORT_SPEF)]

# Report the worst setup path of each group
# Recovery checks at the reset pins are left out, because the reset inputs and synchronizers are bounded
# apart (constraints, Resets).
proc worst {label args} {
  set found {}
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 {*}$args] {
    set end [get_full_name [get_property $path endpoint]]
    if {![string match */RESET_B $end]} {
      lappend found [list [get_property $path slack] [get_full_name [get_property $path startpoint]] $end]
    }
  }
  if {[llength $found] == 0} {
    error "fabric_timing: no setup path for $label"
  }
  lassign [lindex [lsort -real -index 0 $found] 0] slack from to
  puts [format "fabric_timing: %-34s %3d endpoints, worst slack %6.3f ns, %s to %s" $label [llength $found] $slack \
    $from $to]
}

set registers [all_registers -clock fabric_clk]
set axi_inputs [get_ports s_axi_* -filter "direction == input"]
set axi_outputs [get_ports {s_axi_* irq} -filter "direction == output"]
worst "fabric_clk, every path" -from [get_clocks fabric_clk] -to [get_clocks fabric_clk]
worst "fabric_clk, register to register" -from $registers -to [all_registers -data_pins -clock fabric_clk]
worst "AXI inputs" -from $axi_inputs
worst "AXI and irq outputs" -to $axi_outputs
