# Skyros-MCG floorplan picture data

source flow/flow_settings.tcl
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "6_final"}]
read_db $build/$stage.odb
set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]
set out [open $build/picture.csv w]

# Write a box in microns
proc box {out kind name rect} {
  global scale
  puts $out [format "%s,%s,%.3f,%.3f,%.3f,%.3f" $kind $name [expr {[$rect xMin] / $scale}] \
    [expr {[$rect yMin] / $scale}] [expr {[$rect xMax] / $scale}] [expr {[$rect yMax] / $scale}]]
}

box $out die [$block getName] [$block getDieArea]
box $out core core [$block getCoreArea]

# Name each macro by its wrapper
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    regsub {\.u_macro$} [$inst getName] {} name
    regsub {^.*\.} $name {} name
    box $out macro $name [$inst getBBox]
  }
}

# Give each spare cluster its outline
set clusters [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(spare_[0-9]+_[0-9]+)_} [$inst getName] -> cluster]} {
    continue
  }
  set rect [$inst getBBox]
  if {[dict exists $clusters $cluster]} {
    lassign [dict get $clusters $cluster] x0 y0 x1 y1
    dict set clusters $cluster [list [expr {min($x0, [$rect xMin])}] [expr {min($y0, [$rect yMin])}] \
      [expr {max($x1, [$rect xMax])}] [expr {max($y1, [$rect yMax])}]]
  } else {
    dict set clusters $cluster [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
  }
}
dict for {cluster corners} $clusters {
  lassign $corners x0 y0 x1 y1
  puts $out [format "spare,%s,%.3f,%.3f,%.3f,%.3f" $cluster [expr {$x0 / $scale}] [expr {$y0 / $scale}] \
    [expr {$x1 / $scale}] [expr {$y1 / $scale}]]
}

# Mark the memory clock gates
foreach inst [$block getInsts] {
  if {[string match ICGx5_* [[$inst getMaster] getName]]} {
    box $out gate [$inst getName] [$inst getBBox]
  }
}

# Count the standard cells' area in 2 um bins, without fill, taps, end caps and spares
set bin 2.0
set counts [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [string match spare_* [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set key "[expr {int($x / $scale / $bin)}] [expr {int($y / $scale / $bin)}]"
  dict incr counts $key [expr {[$master getWidth] * [$master getHeight]}]
}
dict for {key area} $counts {
  lassign $key i j
  puts $out [format "cells,%.3f,%.3f,%.3f,%.3f,%.3f" [expr {$area / $scale / $scale / $bin / $bin}] \
    [expr {$i * $bin}] [expr {$j * $bin}] [expr {($i + 1) * $bin}] [expr {($j + 1) * $bin}]]
}

# Give each signal port its pin box
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      box $out pin [$bterm getName] $pin_box
    }
  }
}
close $out
puts "Wrote $build/picture.csv"
