# Damaged copies of a database for the own checks

source [file join [file dirname [info script]] .. targets trace_chains.tcl]
set kind $::env(DAMAGE_KIND)
read_db $::env(DAMAGE_SOURCE)
set block [ord::get_db_block]

# Whether a net is the target net or is driven from it through buffers only, as repair may insert them
proc driven_from {net target} {
  for {set depth 0} {$depth < 8} {incr depth} {
    if {$net eq $target} {
      return 1
    }
    if {$net eq "NULL"} {
      return 0
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

switch $kind {
  skip_flop {
    # Take the 300th flop of chain 5 out of the shift path, so the chain is one flop short
    lassign [trace_chain $block 5] flops
    set skipped [lindex $flops 299]
    set feed [[$skipped findITerm SI] getNet]
    set next [lindex $flops 300]
    set scan_input [$next findITerm SI]
    $scan_input disconnect
    $scan_input connect $feed
    [$skipped findITerm SI] disconnect
    puts "Chain 5 now skips [$skipped getName]"
  }
  bist_gate {
    # Tie the scan_mode input of the gate ahead of u_bist_mode_buf low (directly or through buffers), so bist_mode
    # follows its flop
    set scan_mode [[[$block findInst u_scan_mode_buf.u_cell] findITerm Y] getNet]
    set gated [[[$block findInst u_bist_mode_buf.u_cell] findITerm A] getNet]
    set gate ""
    foreach iterm [$gated getITerms] {
      if {[$iterm isOutputSignal]} {
        set gate [$iterm getInst]
      }
    }
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] damage_tie]
    set low [odb::dbNet_create $block damage_low]
    [$tie findITerm L] connect $low
    set cut 0
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal] && [driven_from [$iterm getNet] $scan_mode]} {
        $iterm disconnect
        $iterm connect $low
        incr cut
      }
    }
    if {$cut != 1} {
      error "found $cut scan_mode pins on [$gate getName]"
    }
    puts "[$gate getName] no longer sees scan_mode"
  }
  short_chain {
    # Bypass six flops of chain 0, so the chains differ by seven
    lassign [trace_chain $block 0] flops
    set feed [[[lindex $flops 100] findITerm SI] getNet]
    set scan_input [[lindex $flops 106] findITerm SI]
    $scan_input disconnect
    $scan_input connect $feed
    [[lindex $flops 100] findITerm SI] disconnect
    puts "Chain 0 now skips six flops"
  }
  open_scan_enable {
    # Tie the scan enable of one flop of chain 7 low
    lassign [trace_chain $block 7] flops
    set flop [lindex $flops 200]
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] damage_tie]
    set low [odb::dbNet_create $block damage_low]
    [$tie findITerm L] connect $low
    [$flop findITerm SE] disconnect
    [$flop findITerm SE] connect $low
    puts "[$flop getName] no longer sees scan_en"
  }
  slvt_swap {
    # Swap a third of the logic cells to their SLVT twins
    set swapped 0
    set count 0
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*)_ASAP7_75t_[LR]$} $master -> base] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        continue
      }
      incr count
      if {$count % 3 != 0} {
        continue
      }
      set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
      if {$twin ne "NULL" && ![$inst isDoNotTouch] && [$inst swapMaster $twin]} {
        incr swapped
      }
    }
    puts "Swapped $swapped cells to SLVT"
  }
  remove_cells {
    # Take a tenth of the standard cells out of the floorplan
    set removed 0
    set count 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || [incr count] % 10 != 0} {
        continue
      }
      odb::dbInst_destroy $inst
      incr removed
    }
    puts "Removed $removed cells"
  }
  spare_gap {
    # Take out the spare clusters of grid columns 10 to 12, freeing their dont_touch first
    set removed 0
    foreach net [$block getNets] {
      if {[regexp {^spare_[0-9]+_1[0-2]_} [$net getName]]} {
        $net setDoNotTouch 0
      }
    }
    foreach inst [$block getInsts] {
      if {[regexp {^spare_[0-9]+_1[0-2]_} [$inst getName]]} {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
        incr removed
      }
    }
    puts "Removed $removed spare cells"
  }
  spare_swap {
    # Swap one spare NAND2 to its RVT twin
    set inst [$block findInst spare_1_10_nand2_1]
    if {$inst eq "NULL"} {
      error "no spare_1_10_nand2_1"
    }
    $inst setDoNotTouch 0
    if {![$inst swapMaster [[ord::get_db] findMaster NAND2x2_ASAP7_75t_R]]} {
      error "could not swap spare_1_10_nand2_1"
    }
    $inst setDoNotTouch 1
    puts "spare_1_10_nand2_1 is now RVT"
  }
  filler_move {
    # Move one filler cell a site to the east, into the site of a neighbouring filler
    set moved ""
    foreach inst [$block getInsts] {
      if {[string match FILLER* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + 54}] $y
        set moved [$inst getName]
        break
      }
    }
    if {$moved eq ""} {
      error "no filler cell found"
    }
    puts "Moved $moved a site east"
  }
  cell_swap {
    # Swap one logic cell to another threshold
    set swapped ""
    foreach inst [$block getInsts] {
      if {[regexp {^(INV|NAND2|BUF)(x[0-9]+)_ASAP7_75t_L$} [[$inst getMaster] getName] -> kind size] &&
          ![string match spare_* [$inst getName]]} {
        if {[$inst swapMaster [[ord::get_db] findMaster ${kind}${size}_ASAP7_75t_SL]]} {
          set swapped [$inst getName]
          break
        }
      }
    }
    if {$swapped eq ""} {
      error "no cell swapped"
    }
    puts "Swapped $swapped to SLVT"
  }
  leaf_move {
    # Move the first leaf buffer that stands within 10 um of its registers' centre to 30 um east or west of it. A
    # database without a clock tree has no leaf buffer, so a clock gate that drives registers is moved instead.
    set microns [expr {double([$block getDbUnitsPerMicron])}]
    set moved ""
    foreach pattern {BUF* ICG*} {
      foreach inst [$block getInsts] {
        if {![string match $pattern [[$inst getMaster] getName]]} {
          continue
        }
        set output ""
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set output [$iterm getNet]
          }
        }
        if {$output eq ""} {
          continue
        }
        set count 0
        set sum_x 0.0
        set sum_y 0.0
        foreach iterm [$output getITerms] {
          set sink [$iterm getInst]
          if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF|DLL|DHL)} [[$sink getMaster] getName]]} {
            set box [$sink getBBox]
            set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
            set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
            incr count
          }
        }
        if {$count == 0} {
          continue
        }
        set centre_x [expr {$sum_x / $count}]
        set centre_y [expr {$sum_y / $count}]
        set box [$inst getBBox]
        set before [expr {hypot(([$box xMin] + [$box xMax]) / 2.0 - $centre_x, ([$box yMin] + [$box yMax]) / 2.0 - $centre_y)}]
        if {$before < 10.0 * $microns} {
          set moved $inst
          break
        }
      }
      if {$moved ne ""} {
        break
      }
    }
    if {$moved eq ""} {
      error "no buffer or clock gate within 10 um of the registers that it drives"
    }
    set width [expr {[$box xMax] - [$box xMin]}]
    set core [$block getCoreArea]
    set x [expr {round($centre_x + 30.0 * $microns - $width / 2.0)}]
    if {$x + $width > [$core xMax]} {
      set x [expr {round($centre_x - 30.0 * $microns - $width / 2.0)}]
    }
    $moved setLocation $x [$box yMin]
    set box [$moved getBBox]
    set after [expr {hypot(([$box xMin] + [$box xMax]) / 2.0 - $centre_x, ([$box yMin] + [$box yMax]) / 2.0 - $centre_y)}]
    puts [format "Moved %s (%s) from %.1f um to %.1f um of the centre of its %d registers" [$moved getName] \
      [[$moved getMaster] getName] [expr {$before / $microns}] [expr {$after / $microns}] $count]
  }
  default {
    error "unknown damage $kind"
  }
}

write_db $::env(DAMAGE_TARGET)
