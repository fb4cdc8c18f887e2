# Power grid

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads
read_db $results/4_pins.odb
set block [ord::get_db_block]

# Connect the supply pins
# The SRAMs' VDD! and VDDARRAY! both go to VDD.
add_global_connection -net VDD -pin_pattern {^VDD.*$} -power
add_global_connection -net VSS -pin_pattern {^VSS.*$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the cell grid
# Metal1 rails are fed straight from the TopMetal1 straps, which are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_strap_width -pitch $top_strap_pitch \
  -offset $top_strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Build the SRAM grid
# Their supply pins are upright Metal4 stripes, so horizontal Metal5 straps cross them and reach up to the
# TopMetal1 straps.
set macro_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_masters [[$inst getMaster] getName]
  }
}
define_pdn_grid -name sram -voltage_domains CORE -macro -cells [lsort -unique $macro_masters]
add_pdn_stripe -grid sram -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch \
  -spacing $macro_strap_spacing -offset $macro_strap_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Check every supply
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $results/5_grid.odb
write_def $results/5_grid.def
