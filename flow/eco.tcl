# Skyros-MCG timing ECO on the routed database

source flow/late_settings.tcl
source flow/eco_settings.tcl
read_db $build/6_3_route.odb
read_corner_libraries
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Give each routed net's wire a checksum over its opcodes and data, patches included
proc wire_sums {block} {
  set sums {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set words {}
    for {set index 0} {$index < [$wire length]} {incr index} {
      lappend words [$wire getOpcode $index] [$wire getData $index]
    }
    dict set sums [$net getName] [zlib crc32 $words]
  }
  return $sums
}

# Note the routed wiring as read
set wires_before [wire_sums $block]
puts "ECO: [dict size $wires_before] routed nets read"

# Read the extracted parasitics at both corners
proc read_parasitics {spef} {
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

# Report setup at the slow corner, hold at the fast one, and the electrical limits
proc report_slack {title} {
  puts $title
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
  puts "Setup violations: [sta::endpoint_violation_count max], hold violations: [sta::endpoint_violation_count min]"
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# Give a master's layout: a threshold swap keeps the same cell outline and pins
proc footprint {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} [$master getName] {} name
  return $name
}

# The leaf buffer that clocks a path's register, or "" where the path starts or ends at a port, a macro or a clock
# gate, or where the leaf drives anything but registers' clock pins
proc leaf_of {pin} {
  if {$pin eq "" || [$pin is_top_level_port]} {
    return ""
  }
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[regexp {^(ICG|BUF|HB)} [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} {
    return ""
  }
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    return ""
  }
  set leaf ""
  foreach iterm [[$clock getNet] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal]} {
      if {![string match BUF* [$master getName]]} {
        return ""
      }
      set leaf [$iterm getInst]
    } elseif {[$master isBlock] || [regexp {^(ICG|BUF)} [$master getName]] || [[$iterm getMTerm] getName] ne "CLK"} {
      return ""
    }
  }
  return $leaf
}

# The worst setup slack (s) of the paths launched (from) or captured (to) at a leaf's registers
proc leaf_slack {leaf side} {
  set cells {}
  foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend cells [sta::find_instance [[$iterm getInst] getName]]
    }
  }
  set paths [find_timing_paths -path_delay max -$side $cells -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    return 1.0
  }
  return [[lindex $paths 0] slack]
}

# The worst hold slack (s) of the paths launched at a leaf's registers that end where no hold patch can go: at a
# port, a macro pin or a cell kept untouched
proc leaf_fixed_hold {leaf} {
  set cells {}
  foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend cells [sta::find_instance [[$iterm getInst] getName]]
    }
  }
  set worst 1.0
  foreach path_end [find_timing_paths -path_delay min -from $cells -group_path_count 200 -endpoint_path_count 1 \
      -slack_max 50.0] {
    set pin [$path_end pin]
    if {![$pin is_top_level_port]} {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {![[$inst getMaster] isBlock] && ![$inst isDoNotTouch]} {
        continue
      }
    }
    set worst [expr {min($worst, [$path_end slack])}]
  }
  return $worst
}

# Useful skew for the setup paths that the swaps leave failing. Where such a path is launched from a trimmed leaf,
# the trim buffer just ahead of that leaf comes out; where it is still short, a trim buffer goes in ahead of the
# leaf that captures it. Each move shifts a leaf's registers by one trim buffer's delay and is made only where the
# paths on the leaf's other side keep at least the failing path's slack plus twice that delay. A trim comes out
# only where the leaf's paths to ports, macro pins and untouched cells keep their hold with that delay to spare,
# since no hold patch can go there. Hold is patched afterwards. Returns the nets whose pins changed.
proc adjust_skew_for_setup {} {
  global clock_trim_buffer clock_trim_delay skew_paths eco_setup_target balance_early balance_late
  set target [expr {$eco_setup_target * 1e-12}]
  set block [ord::get_db_block]
  set step [expr {$clock_trim_delay * 1e-12}]
  global skew_done
  set changed {}
  set removed 0
  set added 0
  # Read the failing paths before any change, since a change to the netlist ends the timer's paths
  set failing {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count $skew_paths -endpoint_path_count 1 \
      -slack_max $eco_setup_target] {
    lappend failing [list [$path_end slack] [leaf_of [get_property $path_end startpoint]] [leaf_of [$path_end pin]]]
  }
  foreach entry $failing {
    lassign $entry slack launch capture
    if {$launch eq $capture} {
      continue
    }
    if {$launch ne "" && ![dict exists $skew_done [$launch getName]]} {
      dict set skew_done [$launch getName] 1
      set input [$launch findITerm A]
      set trim ""
      foreach iterm [[$input getNet] getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^clock_(skew_)?trim_} [[$iterm getInst] getName]]} {
          set trim [$iterm getInst]
        }
      }
      if {$trim ne "" && [leaf_slack $launch to] >= $slack + 2 * $step && \
          [leaf_fixed_hold $launch] >= $step + $::eco_hold_margin * 1e-12 && \
          [leaf_earliest $launch] - $step >= $balance_early} {
        set trim_name [$trim getName]
        set upstream [[$trim findITerm A] getNet]
        set between [$input getNet]
        $input disconnect
        odb::dbInst_destroy $trim
        odb::dbNet_destroy $between
        $input connect $upstream
        lappend changed [$upstream getName]
        incr removed
        puts "ECO: took $trim_name out ahead of [$launch getName], which launches a path at\
          [format %.1f [expr {$slack * 1e12}]] ps"
        set slack [expr {$slack + $step}]
      }
    }
    if {$slack < $target && $capture ne "" && ![dict exists $skew_done [$capture getName]]} {
      dict set skew_done [$capture getName] 1
      if {[leaf_slack $capture from] >= $slack + 2 * $step && [leaf_latest $capture] + $step <= $balance_late} {
        set input [$capture findITerm A]
        set upstream [$input getNet]
        set name "clock_skew_trim_[incr ::skew_trims]"
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_trim_buffer] $name]
        $buffer setLocation {*}[$capture getLocation]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $upstream
        set net [odb::dbNet_create $block "clock_skew_trim_net_$::skew_trims"]
        $net setSigType CLOCK
        $input disconnect
        $input connect $net
        [$buffer findITerm Y] connect $net
        lappend changed [$upstream getName] [$net getName]
        incr added
        puts "ECO: put $name ahead of [$capture getName], which captures a path at\
          [format %.1f [expr {$slack * 1e12}]] ps"
      }
    }
  }
  puts "ECO: useful skew took $removed trim buffers out and put $added in"
  return $changed
}

# Balance the clk tree on the routed wires. The tree stage trims early leaves on estimated wires; on the extracted
# ones the release 1.4 database spread its register clock pins from 327.5 to 414.9 ps at SS (83.6 ps of skew at
# sign-off) around a median of 349.3 ps, with the late tail on a few leaves: a gated pair behind an RVT x1 clock
# gate that drives 14 um of wire (94 ps in the gate), leaves behind trim buffers that the tree stage put in on
# estimates, and the leaves of one north-edge split net. The early tail is the u_account gated branches. Each
# register leaf, a buffer or a clock gate that drives register clock pins, is judged by its pins' late arrival at
# the slow corner against the median of all of them: a leaf whose latest pin is later than the median plus
# clock_balance_late is made earlier, by the first of these that applies:
#  - the trim buffer just ahead of it comes out (about clock_trim_delay earlier);
#  - a clock gate of RVT or LVT flavour up to three levels above it takes the SLVT flavour, which keeps its outline,
#    place and wires;
#  - its input moves from its net to the input net of the buffer that drives that net (at most
#    clock_balance_rehang of these, since the timer sees the new connection without its wire).
# A leaf buffer whose earliest pin is earlier than the median less clock_balance_early gets a trim buffer ahead of
# it. Each move is made only where the leaf's paths keep their setup: those that it captures when it moves earlier,
# those that it launches when it moves later, with the ECO's setup margin beside the shift; a move earlier also
# keeps the hold of the leaf's paths to ports, macro pins and untouched cells, where no hold patch can go. Hold at
# registers is patched afterwards. Returns the nets whose pins changed.
proc clk_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  set arrival ""
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ slow \S+ clk \^ \(clock prop\)} [$path tag]]} {
      set arrival [$path arrival]
    }
  }
  $paths finish
  return $arrival
}

# The register leaves of clk: a dict from each leaf instance's name to the late arrivals (s) of its register clock
# pins, and the sorted list of all of them
proc register_leaves {} {
  # Update timing, which the path iterators don't do
  sta::worst_slack_cmd max
  set leaves {}
  set all {}
  foreach pin [sta::all_registers -clock_pins] {
    set arrival [clk_arrival $pin]
    if {$arrival eq ""} {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    lappend all $arrival
    set net [[$inst findITerm [get_name [$pin port]]] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict lappend leaves [[$iterm getInst] getName] $arrival
      }
    }
  }
  return [list $leaves [lsort -real $all]]
}

# The instance that drives an instance's clock input net, or NULL
proc clock_driver {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
          return [$other getInst]
        }
      }
    }
  }
  return NULL
}

# The worst setup slack (s) of the paths launched (from) or captured (to) at the registers that a leaf drives, and
# the worst hold slack of those that it launches to pins where no hold patch can go (leaf_slack and leaf_fixed_hold
# for buffers; these take any driver)
proc leaf_cells {leaf} {
  set cells {}
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend cells [sta::find_instance [[$load getInst] getName]]
        }
      }
    }
  }
  return $cells
}
proc leaf_setup {leaf side} {
  set paths [find_timing_paths -path_delay max -$side [leaf_cells $leaf] -group_path_count 1 -endpoint_path_count 1]
  return [expr {[llength $paths] ? [[lindex $paths 0] slack] : 1.0}]
}
proc leaf_hold_fixed {leaf} {
  set worst 1.0
  foreach path_end [find_timing_paths -path_delay min -from [leaf_cells $leaf] -group_path_count 200 \
      -endpoint_path_count 1 -slack_max 50.0] {
    set pin [$path_end pin]
    if {![$pin is_top_level_port]} {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {![[$inst getMaster] isBlock] && ![$inst isDoNotTouch]} {
        continue
      }
    }
    set worst [expr {min($worst, [$path_end slack])}]
  }
  return $worst
}

# The latest clk arrival (s) at the register clock pins that a leaf drives, with timing updated
proc leaf_latest {leaf} {
  sta::worst_slack_cmd max
  set latest 0.0
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} {
          set arrival [clk_arrival [[sta::find_instance [[$load getInst] getName]] find_pin [[$load getMTerm] getName]]]
          if {$arrival ne ""} {
            set latest [expr {max($latest, $arrival)}]
          }
        }
      }
    }
  }
  return $latest
}

# The earliest clk arrival (s) at the register clock pins that a leaf drives, with timing updated
proc leaf_earliest {leaf} {
  sta::worst_slack_cmd max
  set earliest 1.0
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} {
          set arrival [clk_arrival [[sta::find_instance [[$load getInst] getName]] find_pin [[$load getMTerm] getName]]]
          if {$arrival ne ""} {
            set earliest [expr {min($earliest, $arrival)}]
          }
        }
      }
    }
  }
  return $earliest
}

proc balance_clock {} {
  global clock_trim_buffer clock_trim_delay clock_balance_late clock_balance_early clock_balance_rehang \
    eco_setup_margin eco_hold_margin
  set block [ord::get_db_block]
  set step [expr {$clock_trim_delay * 1e-12}]
  set margin [expr {$eco_setup_margin * 1e-12}]
  set hold_margin [expr {$eco_hold_margin * 1e-12}]
  set changed {}
  set done {}
  set counts {removed 0 swapped 0 rehung 0 added 0 kept 0}
  lassign [register_leaves] leaves all
  set median [lindex $all [expr {[llength $all] / 2}]]
  set late [expr {$median + $clock_balance_late * 1e-12}]
  set early [expr {$median - $clock_balance_early * 1e-12}]
  # The useful-skew moves keep to the same window
  set ::balance_late $late
  set ::balance_early $early
  puts [format "ECO: clock balance: %d register clock pins on %d leaves, %.1f to %.1f ps, median %.1f; window %.1f\
    to %.1f ps" [llength $all] [dict size $leaves] [expr {[lindex $all 0] * 1e12}] [expr {[lindex $all end] * 1e12}] \
    [expr {$median * 1e12}] [expr {$early * 1e12}] [expr {$late * 1e12}]]

  # Late leaves, latest first. The timer's paths end with each change, so each leaf's slacks are read before it.
  set order [lsort -real -decreasing -index 1 [lmap {name arrivals} $leaves {
    list $name [tcl::mathfunc::max {*}$arrivals]
  }]]
  foreach entry $order {
    lassign $entry name latest
    if {$latest <= $late} {
      break
    }
    set leaf [$block findInst $name]
    # An earlier change above this leaf may have moved it already
    set latest [leaf_latest $leaf]
    if {$latest <= $late} {
      continue
    }
    set over [format %.1f [expr {($latest - $late) * 1e12}]]
    set upstream [clock_driver $leaf]
    # A trim buffer that drives this leaf alone comes out
    if {$upstream ne "NULL" && [regexp {^clock_(skew_)?trim_} [$upstream getName]] && \
        [llength [[[$upstream findITerm Y] getNet] getITerms]] == 2} {
      if {[leaf_setup $leaf to] >= $step + $margin && [leaf_hold_fixed $leaf] >= $step + $hold_margin} {
        set input [lindex [lmap iterm [$leaf getITerms] {expr {[$iterm isInputSignal] && \
          [$iterm getNet] eq [[$upstream findITerm Y] getNet] ? $iterm : [continue]}}] 0]
        set above [[$upstream findITerm A] getNet]
        set between [$input getNet]
        set trim_name [$upstream getName]
        $input disconnect
        odb::dbInst_destroy $upstream
        odb::dbNet_destroy $between
        $input connect $above
        lappend changed [$above getName]
        dict incr counts removed
        dict set done $name 1
        puts "ECO: clock balance took $trim_name out ahead of $name, $over ps past the window"
      } else {
        dict incr counts kept
        puts "ECO: clock balance kept the trim ahead of $name, $over ps past the window: its paths' slack is short"
      }
      continue
    }
    # A clock gate of a slower flavour within three levels above takes the SLVT flavour
    set gate NULL
    set cursor $leaf
    for {set level 0} {$level < 4 && $cursor ne "NULL"} {incr level} {
      if {[regexp {^ICG.*_ASAP7_75t_(R|L)$} [[$cursor getMaster] getName]]} {
        set gate $cursor
        break
      }
      set cursor [clock_driver $cursor]
    }
    if {$gate ne "NULL"} {
      regsub {_ASAP7_75t_(R|L)$} [[$gate getMaster] getName] {_ASAP7_75t_SL} target
      set untouched [$gate isDoNotTouch]
      $gate setDoNotTouch 0
      replace_cell [sta::find_instance [$gate getName]] [lindex [get_lib_cells */$target] 0]
      $gate setDoNotTouch $untouched
      dict incr counts swapped
      dict set done $name 1
      puts "ECO: clock balance swapped [$gate getName] to $target above $name, $over ps past the window"
      continue
    }
    # The leaf moves up to the input net of the buffer that drives its net
    if {[dict get $counts rehung] < $clock_balance_rehang && $upstream ne "NULL" && \
        [string match BUF* [[$upstream getMaster] getName]]} {
      set input [lindex [lmap iterm [$leaf getITerms] {expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && \
        [[$iterm getNet] getSigType] eq "CLOCK" ? $iterm : [continue]}}] 0]
      set above [[$upstream findITerm A] getNet]
      sta::worst_slack_cmd max
      set shift [expr {[clk_arrival [[sta::find_instance [$leaf getName]] find_pin [[$input getMTerm] getName]]] - \
        [clk_arrival [[sta::find_instance [$upstream getName]] find_pin A]]}]
      if {[leaf_setup $leaf to] >= $shift + $margin && [leaf_hold_fixed $leaf] >= $shift + $hold_margin} {
        set below [$input getNet]
        $input disconnect
        $input connect $above
        lappend changed [$above getName] [$below getName]
        dict incr counts rehung
        dict set done $name 1
        puts [format "ECO: clock balance moved %s from %s to %s, %.1f ps earlier, %s ps past the window" $name \
          [$below getName] [$above getName] [expr {$shift * 1e12}] $over]
        continue
      }
    }
    dict incr counts kept
    puts "ECO: clock balance left $name, $over ps past the window"
  }

  # Early leaf buffers, earliest first
  lassign [register_leaves] leaves all
  set order [lsort -real -increasing -index 1 [lmap {name arrivals} $leaves {
    list $name [tcl::mathfunc::min {*}$arrivals]
  }]]
  foreach entry $order {
    lassign $entry name earliest
    if {$earliest >= $early} {
      break
    }
    set leaf [$block findInst $name]
    set latest [tcl::mathfunc::max {*}[dict get $leaves $name]]
    if {[dict exists $done $name] || ![string match BUF* [[$leaf getMaster] getName]] || $latest + $step > $late} {
      continue
    }
    set under [format %.1f [expr {($early - $earliest) * 1e12}]]
    if {[leaf_setup $leaf from] < $step + $margin} {
      dict incr counts kept
      puts "ECO: clock balance left $name, $under ps before the window: its launched paths' slack is short"
      continue
    }
    set input [$leaf findITerm A]
    set above [$input getNet]
    set trim_name "clock_skew_trim_[incr ::skew_trims]"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_trim_buffer] $trim_name]
    $buffer setLocation {*}[$leaf getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $above
    set net [odb::dbNet_create $block "clock_skew_trim_net_$::skew_trims"]
    $net setSigType CLOCK
    $input disconnect
    $input connect $net
    [$buffer findITerm Y] connect $net
    lappend changed [$above getName] [$net getName]
    dict incr counts added
    dict set done $name 1
    puts "ECO: clock balance put $trim_name ahead of $name, $under ps before the window"
  }

  lassign [register_leaves] leaves all
  puts [format "ECO: clock balance took %d trim buffers out, swapped %d clock gates, moved %d leaves up, put %d trim\
    buffers in and left %d leaves; register clock pins now %.1f to %.1f ps, as timed without the changed wires" \
    [dict get $counts removed] [dict get $counts swapped] [dict get $counts rehung] [dict get $counts added] \
    [dict get $counts kept] [expr {[lindex $all 0] * 1e12}] [expr {[lindex $all end] * 1e12}]]
  return $changed
}

# Give a slow leaf a second buffer near its far sinks. The sinks fall into two groups by place: those nearer the
# leaf's buffer stay on it, and those nearer the centre of the far group, which starts at the worst sink, move to a
# copy of the buffer placed at their centre and fed from the same net. Returns the nets whose pins changed.
proc split_slow_leaf {driver_name sink_name} {
  set block [ord::get_db_block]
  set driver [$block findInst $driver_name]
  set worst [$block findInst $sink_name]
  if {$driver eq "NULL" || $worst eq "NULL"} {
    error "slow leaf $driver_name or its sink $sink_name not found"
  }
  set output [$driver findITerm Y]
  set input [$driver findITerm A]
  if {$output eq "NULL" || $input eq "NULL"} {
    error "slow leaf driver $driver_name is not a buffer"
  }
  set leaf [$output getNet]
  set upstream [$input getNet]
  set sinks [lmap iterm [$leaf getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  lassign [$driver getLocation] near_x near_y
  lassign [$worst getLocation] far_x far_y
  set far {}
  for {set round 0} {$round < 8} {incr round} {
    set group {}
    foreach iterm $sinks {
      lassign [[$iterm getInst] getLocation] x y
      if {abs($x - $far_x) + abs($y - $far_y) < abs($x - $near_x) + abs($y - $near_y)} {
        lappend group $iterm
      }
    }
    if {![llength $group] || $group eq $far} {
      break
    }
    set far $group
    set far_x [expr {round([tcl::mathop::+ {*}[lmap iterm $far {lindex [[$iterm getInst] getLocation] 0}]] / double([llength $far]))}]
    set far_y [expr {round([tcl::mathop::+ {*}[lmap iterm $far {lindex [[$iterm getInst] getLocation] 1}]] / double([llength $far]))}]
  }
  # A leaf buffer that stands away from all its registers moves to their centre instead
  if {[llength $far] == [llength $sinks] && [llength $sinks] >= 2} {
    lassign [$driver getLocation] old_x old_y
    $driver setLocation $far_x $far_y
    $driver setPlacementStatus PLACED
    lappend ::slew_moved $driver
    puts [format "ECO: %s (%s) moves from %.2f %.2f to the centre of its %d sinks at %.2f %.2f um" $driver_name \
      [[$driver getMaster] getName] [expr {$old_x / 1000.0}] [expr {$old_y / 1000.0}] [llength $sinks] \
      [expr {$far_x / 1000.0}] [expr {$far_y / 1000.0}]]
    return [list [$upstream getName] [$leaf getName]]
  }
  if {![llength $far] || [llength $far] == [llength $sinks]} {
    error "slow leaf $driver_name: no split of its [llength $sinks] sinks ([llength $far] far)"
  }
  set index [incr ::slew_splits]
  set copy [odb::dbInst_create $block [$driver getMaster] "clock_slew_split_$index"]
  $copy setLocation $far_x $far_y
  $copy setPlacementStatus PLACED
  [$copy findITerm A] connect $upstream
  set net [odb::dbNet_create $block "clock_slew_split_net_$index"]
  $net setSigType CLOCK
  [$copy findITerm Y] connect $net
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $net
  }
  puts [format "ECO: clock_slew_split_%d (%s) takes %d of the %d sinks of %s, centred at %.2f %.2f um" $index \
    [[$driver getMaster] getName] [llength $far] [llength $sinks] [$leaf getName] [expr {$far_x / 1000.0}] \
    [expr {$far_y / 1000.0}]]
  return [list [$upstream getName] [$leaf getName] [$net getName]]
}

# Patch hold at macro input pins, which patch_hold leaves because it places its cell at the load's origin. Each
# delay cell goes beside the pin, outside the macro's halo, and is the longest that keeps the pin's setup at zero or
# at its value before. A useful-skew move that made a launching leaf earlier took a state bank's write data from
# -0.3 to -8.9 ps of hold. A cell on one load of a bus net speeds up the others, so the patch runs in rounds.
# In BIST mode (bist 1) the pins are found and patched with the BIST mode buffer at 1, and each cell is then
# shortened until the pin's functional setup keeps its value too, since the cell sits after the BIST multiplexer on
# both modes' paths. Returns the nets whose pins changed.
proc set_bist_mode {value} {
  set_case_analysis $value [get_pins u_bist_mode_buf.u_cell/Y]
}
set macro_hold_patches 0
proc patch_macro_hold {floor {bist 0}} {
  global hold_patch_cells macro_halo macro_hold_patches
  set block [ord::get_db_block]
  set halo [expr {int(($macro_halo + 0.5) * [$block getDbUnitsPerMicron])}]
  set changed {}
  set count 0
  unset_dont_use $hold_patch_cells
  unset_case_analysis [get_ports scan_en]
  if {$bist} {
    set_bist_mode 1
  }
  for {set round 1} {$round <= 3} {incr round} {
    set pins {}
    foreach path_end [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 \
        -slack_max [expr {$floor * 1e12}]] {
      set pin [$path_end pin]
      if {![$pin is_top_level_port] && [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
        lappend pins [get_full_name $pin]
      }
    }
    if {![llength $pins]} {
      break
    }
    foreach name $pins {
      set pin [get_pins $name]
      set setup_before [get_property $pin slack_max]
      if {$bist} {
        set_bist_mode 0
        set functional_before [get_property $pin slack_max]
        set_bist_mode 1
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      set iterm [$inst findITerm [get_name [$pin port]]]
      set original [[$iterm getNet] getName]

      # Step out of the macro and its halo across the edge nearest the pin
      set box [$inst getBBox]
      set pin_box [$iterm getBBox]
      set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      set edges [list [expr {$x - [$box xMin]}] west [expr {[$box xMax] - $x}] east \
        [expr {$y - [$box yMin]}] south [expr {[$box yMax] - $y}] north]
      switch [lindex [lsort -integer -stride 2 -index 0 $edges] 1] {
        west {set x [expr {[$box xMin] - $halo}]}
        east {set x [expr {[$box xMax] + $halo}]}
        south {set y [expr {[$box yMin] - $halo}]}
        north {set y [expr {[$box yMax] + $halo}]}
      }
      set buffer [insert_buffer -buffer_cell [lindex [get_lib_cells */[lindex $hold_patch_cells 0]] 0] \
        -load_pins $pin -buffer_name "eco_hold_macro_$macro_hold_patches" \
        -net_name "eco_hold_macro_net_$macro_hold_patches" \
        -location [list [expr {double($x) / [$block getDbUnitsPerMicron]}] \
        [expr {double($y) / [$block getDbUnitsPerMicron]}]]]
      set chosen [lindex $hold_patch_cells 0]
      foreach cell $hold_patch_cells {
        replace_cell $buffer [lindex [get_lib_cells */$cell] 0]
        if {[get_property $pin slack_max] < min(0.0, $setup_before)} {
          break
        }
        set chosen $cell
        if {[get_property $pin slack_min] >= $floor * 1e12} {
          break
        }
      }
      replace_cell $buffer [lindex [get_lib_cells */$chosen] 0]
      if {$bist} {
        set_bist_mode 0
        set index [lsearch -exact $hold_patch_cells $chosen]
        while {$index > 0 && [get_property $pin slack_max] < min(0.0, $functional_before)} {
          incr index -1
          set chosen [lindex $hold_patch_cells $index]
          replace_cell $buffer [lindex [get_lib_cells */$chosen] 0]
        }
        set_bist_mode 1
      }
      lappend changed $original [[[sta::sta_to_db_inst $buffer] findITerm Y] getNet] getName]
      puts "ECO: $chosen at $name[expr {$bist ? " (BIST mode)" : ""}]"
      incr count
      incr macro_hold_patches
    }
  }
  if {$bist} {
    set_bist_mode 0
  }
  set_case_analysis 0 [get_ports scan_en]
  set_dont_use $hold_patch_cells
  puts "ECO: $count delay cells at macro pins, hold [sta::worst_slack_cmd min] s"
  return $changed
}

# Route detailed again. Where the router stops on a pin without access point (DRT-1231) of a net that the ECO did
# not change, that net's wires go too and the router runs again: the closing help of the sign-off command reports
# that stop after an ECO and this way past it.
proc route_eco {drc_report} {
  for {set round 1} {$round <= 4} {incr round} {
    utl::teeStringBegin
    set status [catch {detailed_route -output_drc $drc_report -verbose 1} result]
    set output [utl::teeStringEnd]
    if {!$status} {
      return
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
    if {$result ne "DRT-1231" || ![llength $pins]} {
      error "detailed routing of the ECO stopped: $result"
    }
    foreach {match name} $pins {
      regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name
      set inst [[ord::get_db_block] findInst $inst_name]
      if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
        error "detailed routing of the ECO stopped at pin $name, which is not in the database"
      }
      set net [[$inst findITerm $pin_name] getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend ::rerouted [$net getName]
      puts "ECO: detailed routing round $round stopped at $name without access point; [$net getName] is routed again"
    }
  }
  error "detailed routing of the ECO stopped at pins without access point in four rounds"
}

# Read the parasitics that flow/eco_extract.tcl extracted from the same routed database
read_parasitics $build/6_4_eco.spef
report_slack "Before the ECO, functional mode, extracted parasitics"

# Note hold with scan_en free before any swap: the swaps must not make it worse
unset_case_analysis [get_ports scan_en]
set hold_before [sta::worst_slack_cmd min]
set_case_analysis 0 [get_ports scan_en]

# Take the fill out, since a swap can change the threshold flavour beside it
remove_fillers

# Note every cell's layout and place
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [footprint [$inst getMaster]] [$inst getLocation]]
}

# Repair setup by threshold swaps alone, which keep every wire and so the extracted parasitics. Moves that
# change a net or a cell outline need the nets routed again, and on this block the detailed router then
# worked on every net, far beyond an ECO. The resizer's own swaps were judged on estimates of the swapped nets
# and left the worst path as it was, so the cells on the failing paths are swapped here and timed exactly.
proc failing_cells {min_max {margin 0.0}} {
  set cells {}
  foreach path_end [find_timing_paths -path_delay $min_max -group_path_count 400 -endpoint_path_count 1 \
      -slack_max $margin] {
    foreach pin [[$path_end path] pins] {
      foreach cell [get_cells -quiet -of_objects $pin] {
        dict set cells [get_full_name $cell] $cell
      }
    }
  }
  return $cells
}

# Swap the logic cells on the 400 worst setup paths within the margin (ps, the libraries' unit) to SLVT, in rounds
# until a round finds nothing more to swap, at most six. The margin covers differences between this extraction and
# sign-off's: on the first build with spares, sign-off read +3.8 ps at u_meter.p2_charge[4], a path of RVT cells
# that this extraction put at +6.1 ps, above the 5 ps margin then in use. Each round takes only the worst path to
# each endpoint, so a deep tree such as the one into u_account.table_full shows its next path only after the
# previous one is swapped: two rounds left it at +3.6 ps, five rounds at +8.5 ps. Flops keep their threshold:
# swapping them too gained another 18 ps of setup, but left hold at 0.0 ps on a path that swapping back did not
# reach.
set eco_setup_margin 8.0
# Setup that the useful-skew moves and the launching flops' swaps aim at (ps): release 1.3 signed off at +9.3 ps at
# SS, and on release 1.4 this extraction read setup within 0.1 ps of sign-off's
set eco_setup_target 10.0
set swaps {}
proc swap_for_setup {rounds} {
  global swaps eco_setup_margin
  for {set round 1} {$round <= $rounds} {incr round} {
    set new 0
    dict for {name cell} [failing_cells max $eco_setup_margin] {
      set master [get_property $cell ref_name]
      if {[dict exists $swaps $name] || [regexp {^(DFF|SDF|ICG|DLL|DHL|TIE|HB)} $master]} {
        continue
      }
      if {[regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} target]} {
        replace_cell $cell [lindex [get_lib_cells */$target] 0]
        dict set swaps $name $master
        incr new
      }
    }
    puts "ECO: [dict size $swaps] swaps, setup [sta::worst_slack_cmd max] s, hold [sta::worst_slack_cmd min] s"
    if {!$new} {
      break
    }
  }
}
swap_for_setup 6

# Swap for BIST mode too, whose constraints differ from the functional ones only in the BIST mode buffer's value:
# its compare paths inside the wrappers run at the functional period (-17.3 ps at SS on count3 in a closing run)
set_case_analysis 1 [get_pins u_bist_mode_buf.u_cell/Y]
puts "ECO: BIST mode, setup [sta::worst_slack_cmd max] s"
swap_for_setup 6
set_case_analysis 0 [get_pins u_bist_mode_buf.u_cell/Y]

# Swap the registers that launch the setup paths still under the target to SLVT, which keeps their outline, place
# and wires. On release 1.4 five of the twelve worst paths at SS started at u_meter.up_base_occupancy[0] and three
# at u_meter.up_refill_after[2]. The hold that this takes from the paths they launch is patched afterwards; flops
# are not swapped in swap_for_setup, since swapping every flop on the failing paths left hold at 0.0 ps on a path
# that swapping back did not reach, before the ECO had hold patches.
proc swap_flops_for_setup {} {
  global swaps eco_setup_target
  set count 0
  foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
      -slack_max $eco_setup_target] {
    set start [get_property $path_end startpoint]
    if {[$start is_top_level_port]} {
      continue
    }
    set cell [$start instance]
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    if {[dict exists $swaps $name] || ![regexp {^(DFF|SDF)} $master] || \
        ![regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} target]} {
      continue
    }
    replace_cell $cell [lindex [get_lib_cells */$target] 0]
    dict set swaps $name $master
    incr count
    puts "ECO: $name ($master) to SLVT, launching a path at [format %.1f [expr {[$path_end slack] * 1e12}]] ps"
  }
  puts "ECO: $count launching flops swapped, setup [sta::worst_slack_cmd max] s"
}

# Swap back the cells on hold paths below the floor, judged with scan_en free as in the flow's hold repair. The
# floor keeps the ECO's hold margin, or the hold as read where that is less: on the release database the swaps alone
# took hold from +4.2 to +0.4 ps at a macro's read enable, whose view is typical only. The margin is also the hold
# that the patches below aim at: release 1.3 signed off at +6.8 ps at FF, and on release 1.4 sign-off read 0.5 ps
# less than this extraction's +3.4 ps.
set eco_hold_margin 7.5
set hold_floor [expr {min($eco_hold_margin * 1e-12, $hold_before)}]
proc swap_back_for_hold {} {
  global swaps hold_floor hold_before
  unset_case_analysis [get_ports scan_en]
  for {set round 1} {$round <= 5 && [sta::worst_slack_cmd min] < $hold_floor} {incr round} {
    dict for {name cell} [failing_cells min [expr {$hold_floor * 1e12}]] {
      if {[dict exists $swaps $name]} {
        replace_cell $cell [lindex [get_lib_cells */[dict get $swaps $name]] 0]
        dict unset swaps $name
      }
    }
    puts "ECO: [dict size $swaps] swaps kept, hold [sta::worst_slack_cmd min] s"
  }
  set hold [sta::worst_slack_cmd min]
  set_case_analysis 0 [get_ports scan_en]
  if {$hold < $hold_floor} {
    error "threshold swaps left hold at [expr {$hold * 1e12}] ps, from [expr {$hold_before * 1e12}] ps before"
  }
}
swap_back_for_hold

# The pins over their maximum slew at any corner, read from report_check_types; a line that does not parse stops
# the ECO
proc parse_slew_report {text} {
  set pins {}
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || $line eq "max slew" || [regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line] ||
        [regexp {^-+$} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> pin]} {
      error "unparsed line in the slew report: $line"
    }
    lappend pins $pin
  }
  return $pins
}
proc slew_violators {} {
  with_output_to_variable text { report_check_types -max_slew -violators }
  return [parse_slew_report $text]
}

# Swap the driver of each pin over its slew limit to SLVT, which keeps its outline, its place and every wire. On
# the first build with spares, a placement buffer (BUFx3, RVT) 101 um from its only load read 328.3 ps at
# u_account.p2_apb_error's D pin after detailed routing, against the 320 ps limit. A pin still over its limit, or
# hold below the floor, stops the ECO.
set slew_swaps {}
proc swap_for_slew {} {
  global slew_swaps hold_floor
  foreach pin_name [slew_violators] {
    set pin [get_pins -quiet $pin_name]
    if {![llength $pin]} {
      error "slew violator $pin_name is not a cell pin"
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
      set cell [get_cells -of_objects $driver]
      set master [get_property $cell ref_name]
      if {[regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} target]} {
        replace_cell $cell [lindex [get_lib_cells */$target] 0]
        dict set slew_swaps [get_full_name $cell] $master
        puts "ECO: [get_full_name $cell] ($master) to SLVT for the slew at $pin_name"
      }
    }
  }
  set left [slew_violators]
  if {[llength $left]} {
    error "[llength $left] pins over their slew limit after the swaps: $left"
  }
  unset_case_analysis [get_ports scan_en]
  set hold [sta::worst_slack_cmd min]
  set_case_analysis 0 [get_ports scan_en]
  if {$hold < $hold_floor} {
    error "the slew swaps left hold at [expr {$hold * 1e12}] ps"
  }
  puts "ECO: [dict size $slew_swaps] slew swaps, setup [sta::worst_slack_cmd max] s, hold $hold s"
}
swap_for_slew

set skew_done {}
set skew_trims 0
set balance_early -1.0
set balance_late 1.0
set slew_splits 0
set slew_moved {}
# The leaves with a clock pin over the split limit at TT (flow/eco_slew.tcl, on the same extraction)
set slow_leaves {}
set file [open $build/6_4_eco_slew.txt]
foreach line [split [read $file] \n] {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  # Split on spaces, since the database's names hold backslashes that a Tcl list would take as escapes
  set fields [split [string trim $line] " "]
  if {[llength $fields] != 4 || ![string is double -strict [lindex $fields 0]]} {
    error "unparsed line in $build/6_4_eco_slew.txt: $line"
  }
  lappend slow_leaves $fields
}
close $file
puts "ECO: [llength $slow_leaves] clock leaves over $clock_slew_split_limit ps of slew at TT"

# Slow leaves are split, the clk tree is balanced on the extracted wires (balance_clock), and where setup or hold
# still fails, the clock of the failing setup paths' leaves moves and hold is patched up to the margin with delay
# cells. These change nets, which are then routed again below: the detailed router reads every net and reroutes the
# changed ones among the kept wires. Without them every wire is kept. The balance and the useful-skew moves are on
# unless ECO_ROUTE=0. On the closing database their
# detailed route stopped after 25 minutes with DRT-1231 (a pin without access point) on a net that they had not
# changed (runs/flow-eco.rst), which route_eco now answers. Revision B's first routed database still missed setup by
# 2.3 ps after the threshold swaps. A far group of one
# sink gets its own buffer too: one gated leaf of 8 registers had a single register over the limit.
set eco_route [expr {![info exists ::env(ECO_ROUTE)] || $::env(ECO_ROUTE) ne "0"}]
set changed_nets {}
unset_case_analysis [get_ports scan_en]
set hold_now [sta::worst_slack_cmd min]
set_bist_mode 1
set bist_hold_now [sta::worst_slack_cmd min]
set_bist_mode 0
set_case_analysis 0 [get_ports scan_en]
puts "ECO: hold after the swaps $hold_now s, in BIST mode $bist_hold_now s"
set timing_repair [expr {([sta::worst_slack_cmd max] < 0 || min($hold_now, $bist_hold_now) < 0) && $eco_route}]
if {([sta::worst_slack_cmd max] < 0 || min($hold_now, $bist_hold_now) < 0) && !$eco_route} {
  puts "ECO: setup [sta::worst_slack_cmd max] s and hold $hold_now s after the swaps; the useful-skew moves are off"
}
if {[llength $slow_leaves] || $timing_repair || $eco_route} {
  set_routing_layers -signal $route_layer_min-$route_layer_max -clock $route_clock_layer_min-$route_layer_max
  foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
  foreach entry $slow_leaves {
    lassign $entry slew driver sink
    lappend changed_nets {*}[split_slow_leaf $driver $sink]
  }
  if {[llength $slow_leaves]} {
    report_slack "After the leaf splits, extracted parasitics where the nets kept their pins"
  }
  if {$eco_route} {
    lappend changed_nets {*}[balance_clock]
    report_slack "After the clock balance, extracted parasitics where the nets kept their pins"
  }
  unset_case_analysis [get_ports scan_en]
  set hold_now [sta::worst_slack_cmd min]
  set_bist_mode 1
  set bist_hold_now [sta::worst_slack_cmd min]
  set_bist_mode 0
  set_case_analysis 0 [get_ports scan_en]
  set timing_repair [expr {([sta::worst_slack_cmd max] < $eco_setup_target * 1e-12 || \
    min($hold_now, $bist_hold_now) < 0) && $eco_route}]
  for {set round 1} {$timing_repair && $round <= 3 && [sta::worst_slack_cmd max] < $eco_setup_target * 1e-12} \
      {incr round} {
    set moved [adjust_skew_for_setup]
    if {![llength $moved]} {
      break
    }
    lappend changed_nets {*}$moved
  }
  if {$timing_repair} {
    swap_flops_for_setup
  }
  if {$timing_repair && [llength $changed_nets]} {
    report_slack "After the useful skew moves, extracted parasitics where the nets kept their pins"
  }
  # Patch hold up to the margin, where the splits, the moves or the layout left it short, at register and
  # macro pins
  set patched [patch_hold [expr {$eco_hold_margin * 1e-12}] eco_hold]
  lappend changed_nets {*}$patched
  lappend changed_nets {*}[patch_macro_hold [expr {$eco_hold_margin * 1e-12}]]

  # BIST mode: the sequencer's address and data reach the macros through the same pins. Register pins are patched
  # only where hold fails, since patch_hold guards setup in the mode at hand alone.
  lappend changed_nets {*}[patch_macro_hold [expr {$eco_hold_margin * 1e-12}] 1]
  set_bist_mode 1
  lappend changed_nets {*}[patch_hold 0.0 eco_hold_bist]
  unset_case_analysis [get_ports scan_en]
  puts "ECO: hold in BIST mode after the patches [sta::worst_slack_cmd min] s"
  set_bist_mode 0
  set hold [sta::worst_slack_cmd min]
  set_case_analysis 0 [get_ports scan_en]
  if {$hold < $hold_floor} {
    unset_case_analysis [get_ports scan_en]
    report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end -corner fast
    report_checks -path_delay min -corner fast -digits 1
    error "the hold patches left hold at [expr {$hold * 1e12}] ps"
  }
  if {[llength $changed_nets]} {
    swap_for_setup 6
    swap_back_for_hold
  }
}

# Check that every other cell kept its outline and place, and count the swaps and the cells added and removed
set swapped 0
set added {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    if {![regexp {^(clock_skew_trim_|clock_slew_split_|eco_hold_)} $name]} {
      error "the ECO added $name"
    }
    lappend added $inst
    continue
  }
  lassign [dict get $before $name] master layout location
  if {$layout ne [footprint [$inst getMaster]] || ($location ne [$inst getLocation] && $inst ni $slew_moved)} {
    error "the ECO changed the outline or place of $name"
  }
  if {$master ne [[$inst getMaster] getName]} {
    incr swapped
  }
}
set removed 0
dict for {name entry} $before {
  if {[$block findInst $name] eq "NULL"} {
    if {![string match clock_*trim_* $name]} {
      error "the ECO removed $name"
    }
    incr removed
  }
}
puts "ECO: $swapped threshold swaps, [llength $added] cells added, [llength $slew_moved] leaf buffers moved and\
  $removed removed; every other cell kept its outline and place"

if {[llength $changed_nets]} {
  # Place the new and moved cells with every other cell locked, so that only they move
  set placing [concat $added $slew_moved]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $placing $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -instances [lmap inst $placing {sta::find_instance [$inst getName]}] \
    -left $eco_cell_padding -right $eco_cell_padding
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Route the changed nets again: their old wires go, the global router routes them, and detailed routing
  # connects them among the kept wires
  set rerouted {}
  foreach name [lsort -unique $changed_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted $name
  }
  puts "ECO: [llength $rerouted] nets to route again"
  global_route -end_incremental
  route_eco $build/6_4_eco_drc.rpt
  set violations 0
  if {[file exists $build/6_4_eco_drc.rpt]} {
    set file [open $build/6_4_eco_drc.rpt]
    foreach line [split [read $file] \n] {
      if {[string match "violation type:*" [string trim $line]]} {
        incr violations
      }
    }
    close $file
  }
  # Markers are kept in the database, as after the first detailed route, so that sign-off shows them
  puts "ECO: routing violations after detailed routing: $violations"
  puts "ECO: antenna violations after detailed routing: [check_antennas]"
  if {$violations > 0} {
    puts "WARNING: detailed routing of the ECO left $violations violations, listed in $build/6_4_eco_drc.rpt"
  }
}

# Fill the rows again and connect the fill to the supplies
filler_placement $filler_cells
global_connect
check_placement -verbose

# Time the result: on the same wires where no net changed; the changed nets have no extracted parasitics, so
# sign-off's extraction judges them
read_parasitics $build/6_4_eco.spef
report_slack "After the ECO, functional mode, extracted parasitics"
unset_case_analysis [get_ports scan_en]
report_slack "After the ECO, functional mode with scan_en free, extracted parasitics"
set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 1 > $build/6_4_eco_setup_paths.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $build/6_4_eco_hold_paths.txt
report_design_area

# Check the wiring: every routed net keeps its wire exactly where no net was changed; otherwise count the nets
# whose wires the detailed router changed besides those routed again
set wires_after [wire_sums $block]
set changed {}
dict for {name sum} $wires_before {
  if {![dict exists $wires_after $name] || [dict get $wires_after $name] != $sum} {
    lappend changed $name
  }
}
dict for {name sum} $wires_after {
  if {![dict exists $wires_before $name]} {
    lappend changed $name
  }
}
if {![llength $changed_nets]} {
  if {[llength $changed]} {
    error "the ECO changed the wires of [llength $changed] of [dict size $wires_before] routed nets,\
      first [lrange $changed 0 4]"
  }
  puts "ECO: all [dict size $wires_after] routed nets kept their wires"
} else {
  set others [llength [lmap name $changed {expr {$name in $rerouted ? [continue] : $name}}]]
  puts "ECO: [llength $rerouted] nets routed again; the detailed router changed the wires of $others other nets"
}

write_db $build/6_4_eco.odb
