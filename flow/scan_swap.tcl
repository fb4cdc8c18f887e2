# Scan flop swap

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads
read_db $results/1_floorplan.odb
foreach lib $libs(slow) {
  read_liberty $lib
}
set db [ord::get_db]
set block [ord::get_db_block]
set scan_net [[$block findBTerm $scan_enable] getNet]

# Swap each flop for its scan twin
# A twin carries the same name with an s in front of the d and adds SCD and SCE. The swap is done in the
# database because the kit's cells crash the stock scan replacement once the grid exists.
set swapped 0
set already 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm CLK] eq "NULL" || [$master findMTerm D] eq "NULL"} {
    continue
  }
  if {[$master findMTerm SCD] ne "NULL"} {
    incr already
    continue
  }
  set twin [$db findMaster [regsub {^sg13g2_d} [$master getName] sg13g2_sd]]
  if {$twin eq "NULL"} {
    lappend kept [$inst getName]
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $scan_net
  incr swapped
}
puts "scan_swap: $swapped flops swapped, $already already scan flops"

# Stop on a flop without a twin
if {[llength $kept] > 0} {
  error "scan_swap: [llength $kept] flops have no scan twin, first [lindex $kept 0]"
}

write_db $results/2_scan.odb
