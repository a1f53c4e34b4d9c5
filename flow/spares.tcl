# Skyros-MCG spare cells

# Cluster pitch (um)
set spare_pitch 12.0

# One cluster, two rows from west to east. The tie cell sits mid-row to keep the tie net short.
set spare_rows {
  {
    {flop1 SDFHx1_ASAP7_75t_L} {aoi22_1 AOI22x1_ASAP7_75t_L} {tie1 TIELOx1_ASAP7_75t_L}
    {oai22_1 OAI22x1_ASAP7_75t_L} {xor2_1 XOR2x1_ASAP7_75t_L}
  }
  {
    {inv1 INVx2_ASAP7_75t_L} {nand2_1 NAND2x2_ASAP7_75t_L} {nor2_1 NOR2x2_ASAP7_75t_L}
    {buf1 BUFx4f_ASAP7_75t_L} {delay1 HB4xp67_ASAP7_75t_L} {nor2_2 NOR2x2_ASAP7_75t_L}
    {nand2_2 NAND2x2_ASAP7_75t_L} {inv2 INVx2_ASAP7_75t_L}
  }
}

# Place one cluster's rows of cells with their west edge at x on rows at y and y + row height.
# Returns the created instances.
proc spare_cluster {prefix x y row_orients} {
  global spare_rows
  set block [ord::get_db_block]
  set db [ord::get_db]
  set tie_net [odb::dbNet_create $block ${prefix}_tie]
  set tie_inst ""
  set created {}
  set height [[lindex [$block getRows] 0] getSite]
  set height [$height getHeight]
  set row_y $y
  foreach cells $spare_rows orient $row_orients {
    set cell_x $x
    foreach cell $cells {
      lassign $cell kind master_name
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "spare master $master_name is not in the libraries"
      }
      set inst [odb::dbInst_create $block $master ${prefix}_$kind]
      $inst setOrient $orient
      $inst setLocation $cell_x $row_y
      $inst setPlacementStatus FIRM
      lappend created $inst
      if {$kind eq "tie1"} {
        set tie_inst $inst
      }
      set cell_x [expr {$cell_x + [$master getWidth]}]
    }
    set row_y [expr {$row_y + $height}]
  }
  [$tie_inst findITerm L] connect $tie_net
  foreach inst $created {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
  }
  return $created
}

# Width of each row of a cluster, in database units
proc spare_row_widths {} {
  global spare_rows
  set widths {}
  foreach cells $spare_rows {
    set width 0
    foreach cell $cells {
      incr width [[[ord::get_db] findMaster [lindex $cell 1]] getWidth]
    }
    lappend widths $width
  }
  return $widths
}

# Give the orientation of the row segment at y that holds [x0, x1], or nothing
proc spare_segment_orient {segments y x0 x1} {
  if {![dict exists $segments $y]} {
    return ""
  }
  foreach segment [dict get $segments $y] {
    lassign $segment start end orient
    if {$x0 >= $start && $x1 <= $end} {
      return $orient
    }
  }
  return ""
}
proc spare_overlaps {obstacles y x0 x1} {
  if {![dict exists $obstacles $y]} {
    return 0
  }
  foreach span [dict get $obstacles $y] {
    if {$x0 < [lindex $span 1] && [lindex $span 0] < $x1} {
      return 1
    }
  }
  return 0
}

proc insert_spares {} {
  global spare_pitch spare_rows
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]

  # The grid: columns and rows of equal cells as near the pitch as whole numbers allow
  set columns [expr {int(round([$core dx] / double($units) / $spare_pitch))}]
  set grid_rows [expr {int(round([$core dy] / double($units) / $spare_pitch))}]
  set step_x [expr {double([$core dx]) / $columns}]
  set step_y [expr {double([$core dy]) / $grid_rows}]
  puts [format "Spare grid: %d x %d points at %.3f x %.3f um over the core of %.3f x %.3f um" $columns $grid_rows \
    [expr {$step_x / $units}] [expr {$step_y / $units}] [expr {[$core dx] / double($units)}] \
    [expr {[$core dy] / double($units)}]]

  # Row segments by height, and the fixed cells (the taps) that a cluster must not overlap. Rows stop at the
  # macros' halos, so the segments keep the clusters out of the macros.
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set segments {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  }
  set obstacles {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
      set box [$inst getBBox]
      for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
        dict lappend obstacles $y [list [$box xMin] [$box xMax]]
      }
    }
  }
  set widths [spare_row_widths]
  set width [tcl::mathfunc::max {*}$widths]

  # For each grid point, the nearest legal place within half a step in each direction: two rows that both
  # hold the cluster's span, clear of taps, macros and clusters already placed. A point with none (inside a
  # macro and its halo) gets no cluster; its neighbours cover the rows around it.
  set clusters 0
  set cells 0
  set area 0
  set dropped 0
  set moved 0
  set first_row_y [$core yMin]
  for {set grid_row 0} {$grid_row < $grid_rows} {incr grid_row} {
    for {set column 0} {$column < $columns} {incr column} {
      set centre_x [expr {[$core xMin] + ($column + 0.5) * $step_x}]
      set centre_y [expr {[$core yMin] + ($grid_row + 0.5) * $step_y}]
      set best ""
      set best_distance ""
      # Candidate row pairs: bottom row within half a step of the centre, cluster centred on the point
      set low_row [expr {int(floor(($centre_y - $step_y / 2 - $first_row_y) / $row_height))}]
      set high_row [expr {int(ceil(($centre_y + $step_y / 2 - $first_row_y) / $row_height))}]
      for {set row $low_row} {$row <= $high_row} {incr row} {
        set y [expr {$first_row_y + $row * $row_height}]
        set dy [expr {abs($y + $row_height - $centre_y)}]
        if {$dy > $step_y / 2} {
          continue
        }
        # Sites along x, nearest first, within half a step
        set ideal [expr {$centre_x - $width / 2.0}]
        set base_site [expr {int(round(($ideal - [$core xMin]) / $site_width))}]
        set reach [expr {int($step_x / 2 / $site_width)}]
        for {set offset 0} {$offset <= $reach} {incr offset} {
          foreach sign {1 -1} {
            if {$offset == 0 && $sign < 0} {
              continue
            }
            set x [expr {[$core xMin] + ($base_site + $sign * $offset) * $site_width}]
            set dx [expr {abs($x + $width / 2.0 - $centre_x)}]
            set distance [expr {$dx + $dy}]
            if {$best_distance ne "" && $distance >= $best_distance} {
              continue
            }
            set orients {}
            set fits 1
            foreach row_width $widths step {0 1} {
              set row_y [expr {$y + $step * $row_height}]
              set orient [spare_segment_orient $segments $row_y $x [expr {$x + $row_width}]]
              if {$orient eq "" || [spare_overlaps $obstacles $row_y $x [expr {$x + $row_width}]]} {
                set fits 0
                break
              }
              lappend orients $orient
            }
            if {$fits} {
              set best [list $x $y $orients]
              set best_distance $distance
            }
          }
        }
      }
      if {$best eq ""} {
        incr dropped
        continue
      }
      lassign $best x y orients
      if {$best_distance > $site_width * 4} {
        incr moved
      }
      set created [spare_cluster spare_${grid_row}_$column $x $y $orients]
      foreach row_width $widths step {0 1} {
        dict lappend obstacles [expr {$y + $step * $row_height}] [list $x [expr {$x + $row_width}]]
      }
      incr clusters
      foreach inst $created {
        incr cells
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
      }
    }
  }

  # Supplies first (the supply connection skips dont_touch cells), then keep every spare but the flop as it is
  global_connect
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      if {![string match SDF* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
      }
    }
  }
  foreach net [$block getNets] {
    if {[string match spare_*_tie [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
  set core_area [expr {double([$core dx]) * [$core dy]}]
  puts [format "Spares: %d clusters of %d cells, %d cells, %.1f um2 (%.2f%% of the core); %d grid points inside\
    macros got none, %d clusters sit off their grid point" $clusters [llength [join $spare_rows]] $cells \
    [expr {$area / $units / $units}] [expr {100.0 * $area / $core_area}] $dropped $moved]
  return $clusters
}
