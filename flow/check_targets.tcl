# Skyros-MCG floorplan and scan targets

source flow/flow_settings.tcl
if {[info exists ::env(CHECK_SETTINGS)]} {
  source $::env(CHECK_SETTINGS)
}
set floorplan [expr {[info exists ::env(CHECK_FLOORPLAN)] ? $::env(CHECK_FLOORPLAN) : "$build/3_scan.odb"}]
set database [expr {[info exists ::env(CHECK_DATABASE)] ? $::env(CHECK_DATABASE) : "$build/5_1_global_place.odb"}]
set failures 0

proc fail {text} {
  global failures
  puts "FAIL: $text"
  incr failures
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Utilization of cells, taps and macros over the core, on the floorplan after the scan swap
puts "Reading the floorplan $floorplan"
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan
set floorplan_block [[$floorplan_db getChip] getBlock]
set scale [expr {double([$floorplan_block getDbUnitsPerMicron])}]
set core [$floorplan_block getCoreArea]
set used 0.0
foreach inst [$floorplan_block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [$master getWidth] / $scale * [$master getHeight] / $scale}]
}
set utilization [expr {100.0 * $used / ([$core dx] / $scale * [$core dy] / $scale)}]
puts [format "Utilization at floorplan: %.2f%%" $utilization]
# The outline was frozen at RTL freeze from 54%. An RTL change after freeze moves the utilization of the frozen
# core, and more than a point either way would call for the outline to be reopened.
if {abs($utilization - 54.0) > 1.0} {
  fail [format "utilization %.2f%% is not within 1.0 point of 54%%" $utilization]
}
odb::dbDatabase_destroy $floorplan_db

puts "Reading the placed design $database"
read_db $database
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# Outline of 4.5:1
set aspect [expr {double([$die dx]) / [$die dy]}]
puts [format "Die %.3f x %.3f um, aspect %.3f" [um [$die dx]] [um [$die dy]] $aspect]
if {abs($aspect - 4.5) > 0.05} {
  fail [format "die aspect %.3f is not 4.5" $aspect]
}

# Macro row: the plan's order from west to east, orientations, flush with the north core edge
set expected {
  u_cfg0 MY  u_cfg1 R0  u_fifo_cpy MY  u_fifo_rel R0  u_state0 MY  u_state1 R0
  u_state2 MY  u_state3 R0  u_count0 MY  u_count1 R0  u_count2 MY  u_count3 R0
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [list [[$inst getBBox] xMin] $inst]
  }
}
set macros [lsort -integer -index 0 $macros]
if {[llength $macros] != [llength $expected] / 2} {
  fail "[llength $macros] macros, not [expr {[llength $expected] / 2}]"
}
set index 0
foreach {wrapper orient} $expected {
  set inst [lindex $macros $index 1]
  incr index
  if {$inst eq ""} {
    break
  }
  set name [$inst getName]
  if {![string match "*${wrapper}.u_macro" $name]} {
    fail "macro $index from the west is $name, not the one in $wrapper"
  }
  if {[$inst getOrient] ne $orient} {
    fail "$name is [$inst getOrient], not $orient"
  }
  if {[um [expr {[$core yMax] - [[$inst getBBox] yMax]}]] > 0.05} {
    fail "$name is not flush with the north core edge"
  }
}
puts "Checked the order, orientation and row of [llength $macros] macros"

# Keep-outs: about 25 um free at the west end, channels of at least 12 um between facing macros
set west [um [expr {[[[lindex $macros 0 1] getBBox] xMin] - [$core xMin]}]]
puts [format "West end free of macros: %.2f um" $west]
if {$west < 24.0 || $west > 27.0} {
  fail [format "the west end has %.2f um free, not about 25" $west]
}
for {set i 0} {$i + 1 < [llength $macros]} {incr i 2} {
  set left [lindex $macros $i 1]
  set right [lindex $macros [expr {$i + 1}] 1]
  set channel [um [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]
  puts [format "Channel %s to %s: %.2f um" [$left getName] [$right getName] $channel]
  if {$channel < 12.0} {
    fail [format "the channel after %s is %.2f um" [$left getName] $channel]
  }
}

# Halos: no row comes closer than the halo to a macro
set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron]) - 1}]
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach pair $macros {
    set macro [[lindex $pair 1] getBBox]
    if {[$box xMin] < [$macro xMax] + $halo && [$macro xMin] - $halo < [$box xMax] &&
        [$box yMin] < [$macro yMax] + $halo && [$macro yMin] - $halo < [$box yMax]} {
      fail "row [$row getName] enters the halo of [[lindex $pair 1] getName]"
    }
  }
}

# Pin sides
proc side {bterm} {
  global die
  set box [$bterm getBBox]
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}
set sides {
  eg_* north  clk north  rst_n north  bm_* south
  apb_* west  pclk west  presetn west  jtag_* west  tck west  trst_n west
  scan_en west  scan_in* west  scan_out* east
}
set pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set wanted ""
  foreach {pattern edge} $sides {
    if {[string match $pattern $name]} {
      set wanted $edge
      break
    }
  }
  set found [side $bterm]
  if {$wanted eq ""} {
    fail "port $name has no planned edge"
  } elseif {$found ne $wanted} {
    fail "port $name is on the $found edge, not $wanted"
  }
  incr pins
}
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
foreach name {clk rst_n} {
  set offset [um [expr {abs([[[$block findBTerm $name] getBBox] xCenter] - $centre)}]]
  if {$offset > 5.0} {
    fail [format "%s is %.2f um from the centre of the north edge" $name $offset]
  }
}
puts "Checked the edges of $pins ports"

# Scan: 16 chains, every flop on them a scan flop
if {$scan_chain_count != 16} {
  fail "the flow configures $scan_chain_count scan chains, not 16"
}
foreach pattern {scan_in* scan_out*} {
  set count 0
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      incr count
    }
  }
  if {$count != 16} {
    fail "$count ports match $pattern, not 16"
  }
}
set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_flops
  } elseif {[scan_master $inst] ne ""} {
    incr plain_flops
  }
}
puts "$scan_flops scan flops, $plain_flops flops still to swap"
if {$plain_flops > 0} {
  fail "$plain_flops flops that belong on a chain are not scan flops"
}

# Layers: signals on M1 to M7, M8 and M9 for the grid only
set tech [[ord::get_db] getTech]
set top_signal [[$tech findLayer M7] getRoutingLevel]
if {[[$tech findLayer $route_layer_max] getRoutingLevel] != $top_signal || [[$tech findLayer $route_layer_min] getRoutingLevel] > 2} {
  fail "the flow routes signals on $route_layer_min to $route_layer_max, not within M1 to M7"
}
set routed_top [$block getMaxRoutingLayer]
if {$routed_top != $top_signal} {
  fail "the placed design routes signals up to level $routed_top, not M7"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_signal} {
        fail "port [$bterm getName] is on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_signal} {
        fail "signal net [$net getName] has wires on [[$shape getTechLayer] getName]"
        break
      }
    }
  }
}
foreach layer {M8 M9} {
  set straps 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
          incr straps
        }
      }
    }
  }
  puts "$straps supply shapes on $layer"
  if {$straps == 0} {
    fail "the grid has nothing on $layer"
  }
}

if {$failures > 0} {
  error "targets check failed: $failures problems"
}
puts "Targets check passed"
