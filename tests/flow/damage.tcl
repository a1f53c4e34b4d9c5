# Damaged copies of the flow's databases

set source $::env(DAMAGE_SOURCE)
set target $::env(DAMAGE_TARGET)
set kind $::env(DAMAGE_KIND)
read_db $source
set block [ord::get_db_block]

proc macro {wrapper} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "*${wrapper}.u_macro" [$inst getName]]} {
      return $inst
    }
  }
  error "no macro in $wrapper"
}

switch $kind {
  overlapping_macro {
    # Slide the second configuration macro onto the first
    set first [[macro u_cfg0] getBBox]
    set second [macro u_cfg1]
    $second setPlacementStatus PLACED
    $second setLocation [expr {[$first xMin] + 2000}] [[$second getBBox] yMin]
    $second setPlacementStatus FIRM
  }
  open_supply {
    # Take one flop off the ground net
    foreach inst [$block getInsts] {
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        [$inst findITerm VSS] disconnect
        puts "Disconnected [$inst getName]/VSS"
        break
      }
    }
  }
  turned_macro_and_moved_pin {
    # Turn a state bank the wrong way and move a verdict pin to the north edge
    set bank [macro u_state1]
    set box [$bank getBBox]
    $bank setPlacementStatus PLACED
    $bank setOrient MY
    $bank setLocation [$box xMin] [$box yMin]
    $bank setPlacementStatus FIRM
    set scale [expr {double([$block getDbUnitsPerMicron])}]
    set x [expr {[[[$block findBTerm bm_valid] getBBox] xCenter] / $scale}]
    set top [expr {[[$block getDieArea] yMax] / $scale}]
    place_pin -pin_name bm_valid -layer M5 -location [list $x [expr {$top - 0.096}]] -pin_size {0.024 0.192}
  }
  thinned_floorplan {
    # Remove a third of the standard cells, which lowers the utilization
    set count 0
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock] && [incr count] % 3 == 0} {
        odb::dbInst_destroy $inst
      }
    }
  }
  default {
    error "unknown damage $kind"
  }
}
write_db $target
puts "Wrote $kind to $target"
