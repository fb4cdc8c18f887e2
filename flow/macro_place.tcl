# Macro placement

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads
read_db $results/2_scan.odb
set block [ord::get_db_block]

proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [string map {\\ ""} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro_place: [llength $found] macros match $pattern"
  }
  return [lindex $found 0]
}

proc snap {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc place {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "macro_place: %s %s at (%.2f, %.2f)" [$inst getName] $orientation $x $y]
}

# Read the outline
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set core_left $core_margin_x
set core_right [expr {$die_width - $core_margin_x}]
set core_bottom $core_margin_y
set core_top [expr {$die_height - $core_margin_y}]
set strip_bottom [expr $strip_bottom_expr]
set gap_center [expr {$die_width / 2.0 + $core_margin_x}]

# Find the macros
# The separator between hierarchy levels depends on how the netlist was flattened.
set sep {[./]}
for {set index 0} {$index < 4} {incr index} {
  set bank($index) [find_macro "u_fft_banks${sep}u_bank${index}${sep}u_macro\$"]
}
set adjacency [find_macro "u_adjacency_ram${sep}u_sram${sep}u_macro\$"]
set fifo [find_macro "u_target_fifo${sep}u_sram${sep}u_macro\$"]

# Place the FFT banks around the channel
# Banks 0 and 1 sit against the north edge with their pins down, banks 2 and 3 on the strip's floor with
# their pins up, and the gap between the columns lies over the middle of the box, which is the notch's
# inner corner on the L.
set bank_width [ord::dbu_to_microns [[$bank(0) getMaster] getWidth]]
set bank_height [ord::dbu_to_microns [[$bank(0) getMaster] getHeight]]
set west_x [snap [expr {$gap_center - $bank_gap / 2.0 - $bank_width}] $site_width]
set east_x [snap [expr {$gap_center + $bank_gap / 2.0 + $site_width - 1e-6}] $site_width]
set north_y [snap [expr {$core_top - $bank_height}] $row_height]
place $bank(0) $west_x $north_y R0
place $bank(1) $east_x $north_y R0
place $bank(2) $west_x $strip_bottom MX
place $bank(3) $east_x $strip_bottom MX

# Place the adjacency SRAM and the target FIFO where the level puts them
set adjacency_width [ord::dbu_to_microns [[$adjacency getMaster] getWidth]]
set adjacency_height [ord::dbu_to_microns [[$adjacency getMaster] getHeight]]
set fifo_width [ord::dbu_to_microns [[$fifo getMaster] getWidth]]
set fifo_height [ord::dbu_to_microns [[$fifo getMaster] getHeight]]
foreach {name orientation x y} $south_macros {
  place [set $name] [snap [expr $x] $site_width] [snap [expr $y] $row_height] $orientation
}

# Cut the rows under the macros and their halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Keep the placer out of the narrow channels
# Logic packed between two macros leaves no room for the wires that pass there, so the gaps between the
# bank columns get soft blockages.
set bank_right [expr {$west_x + $bank_width}]
create_blockage -soft -region [list $bank_right $north_y $east_x $core_top]
create_blockage -soft -region [list $bank_right $strip_bottom $east_x [expr {$strip_bottom + $bank_height}]]

write_db $results/3_macros.odb
