# Skyros-MCG scan flop swap

source flow/flow_settings.tcl
read_db $build/2_floorplan.odb
set block [ord::get_db_block]

# Swap every flop that goes on a chain for its scan twin and put its enable on scan_en.
# dbInst swapMaster refuses a master with more pins, so each flop is made again under its own name.
# The scan inputs stay open until the chains are stitched in placement order.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set twin [scan_master $inst]
  if {$twin eq ""} {
    if {[regexp $scan_flop_pattern [[$inst getMaster] getName]]} {
      lappend kept [$inst getName]
    }
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "Swapped $swapped flops for scan flops, kept [llength $kept] off the chains: $kept"

write_db $build/3_scan.odb
