# Skyros-MCG clock trees and timing repair

source flow/late_settings.tcl
read_db $build/6_1_scan.odb
read_corner_libraries
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells

set block [ord::get_db_block]

# Give each clock's latency at its registers and macros: the earliest, the mean and the latest arrival, and the skew
proc report_clock_tree {title} {
  global macro_clock_pins
  set sinks [sta::all_registers -clock_pins]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach name $macro_clock_pins {
        lappend sinks {*}[get_pins -quiet "[$inst getName]/$name"]
      }
    }
  }
  set figures {}
  foreach pin $sinks {
    set vertex [lindex [$pin vertices] 0]
    foreach side {min max} {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} {
          continue
        }
        set key [list $clock $corner $side]
        set time [expr {[$path arrival] * 1e12}]
        dict lappend figures $key $time
      }
      $paths finish
    }
  }
  puts "Clock latency $title, in ps"
  puts [format "%-6s %-6s %7s %7s %7s %7s %7s" clock corner sinks earliest mean latest skew]
  foreach clock {clk pclk tck} {
    foreach corner {slow fast} {
      if {![dict exists $figures [list $clock $corner max]]} {
        puts [format "%-6s %-6s no propagated clock at any sink" $clock $corner]
        continue
      }
      set late [dict get $figures [list $clock $corner max]]
      set early [dict get $figures [list $clock $corner min]]
      set earliest [tcl::mathfunc::min {*}$early]
      set latest [tcl::mathfunc::max {*}$late]
      set mean [expr {[tcl::mathfunc::sum {*}$late] / [llength $late]}]
      puts [format "%-6s %-6s %7d %7.1f %7.1f %7.1f %7.1f" $clock $corner [llength $late] \
        $earliest $mean $latest [expr {$latest - $earliest}]]
    }
  }
}
proc tcl::mathfunc::sum {args} {
  return [::tcl::mathop::+ 0.0 {*}$args]
}

# Take the memory clock gates off the clock net, since the tree builder would give each a branch of its own, and
# note the registers that share the net, the nearest of which the gate will join after the tree is built
set memory_gates {}
foreach inst [$block getInsts] {
  if {![string match ICGx5_* [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm CLK]
  set net [$iterm getNet]
  set neighbours {}
  foreach sink [$net getITerms] {
    set master [[$sink getInst] getMaster]
    if {[[$sink getMTerm] getName] eq "CLK" && ![$master isBlock] && ![string match ICG* [$master getName]]} {
      lappend neighbours [$sink getInst]
    }
  }
  if {[llength $neighbours] == 0} {
    error "memory clock gate [$inst getName] shares its clock net [$net getName] with no register"
  }
  lappend memory_gates [list $iterm $neighbours]
  $inst setDoNotTouch 0
  $iterm disconnect
}
puts "Took [llength $memory_gates] memory clock gates off the clock nets"

# Free the wrappers' kit cells for the tree builder, which must move their clock pins onto the tree, and keep
# them untouched again for repair. The spare cells (flow/spares.tcl) are on no clock net and stay untouched.
set kept {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] && ![string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 0
    lappend kept $inst
  }
}
puts "Freed [llength $kept] untouchable cells for the tree builder"

# Split loads, given as {iterm x y}, into groups of at most limit, each cut made across the longer side of the
# loads' extent, in proportion to the groups on each side, so that the groups stay compact and near equal
proc split_loads {loads limit} {
  set count [llength $loads]
  set groups [expr {($count + $limit - 1) / $limit}]
  if {$groups <= 1} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $index $loads]
  set first [expr {$groups / 2}]
  set cut [expr {int(round(double($count) * $first / $groups))}]
  return [concat [split_loads [lrange $sorted 0 [expr {$cut - 1}]] $limit] \
    [split_loads [lrange $sorted $cut end] $limit]]
}
proc load_entry {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Build the scan enable's buffer tree. The repeaters that the placement repair put on it are taken out, from the
# port buffer down, and its loads are grouped by place, at most scan_enable_fanout to a buffer, level by level.
proc build_scan_enable_tree {} {
  global scan_enable_fanout scan_enable_leaf_buffer scan_enable_buffer
  set block [ord::get_db_block]
  set db [ord::get_db]
  set port_net [[$block findBTerm scan_en] getNet]
  set root ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      if {$root ne "" || ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        error "scan_en drives more than its port buffer"
      }
      set root [$iterm getInst]
    }
  }
  set root_net [[$root findITerm Y] getNet]

  # Walk the repeaters below the port buffer
  set repeaters {}
  set nets [list $root_net]
  set loads {}
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match INV* $master]} {
        error "the scan enable tree holds an inverter, [$inst getName]"
      }
      if {[string match BUF* $master]} {
        lappend repeaters $inst
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend loads [load_entry $iterm]
      }
    }
  }
  foreach inst $repeaters {
    set net [[$inst findITerm Y] getNet]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        $iterm disconnect
      }
    }
    odb::dbInst_destroy $inst
  }
  foreach net [lrange $nets 1 end] {
    foreach iterm [$net getITerms] {
      $iterm disconnect
    }
    odb::dbNet_destroy $net
  }
  set removed [llength $repeaters]
  set total [llength $loads]

  # Group the loads level by level until the port buffer can drive what is left
  set level 0
  set added 0
  while {[llength $loads] > $scan_enable_fanout} {
    set master [$db findMaster [expr {$level == 0 ? $scan_enable_leaf_buffer : $scan_enable_buffer}]]
    set next {}
    foreach group [split_loads $loads $scan_enable_fanout] {
      set x [expr {round([::tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}]
      set y [expr {round([::tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group]))}]
      set buffer [odb::dbInst_create $block $master "scan_enable_buffer_$added"]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block "scan_enable_net_$added"]
      [$buffer findITerm Y] connect $net
      foreach load $group {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $net
      }
      lappend next [list [$buffer findITerm A] $x $y]
      incr added
    }
    set loads $next
    incr level
  }
  foreach load $loads {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $root_net
  }
  puts "Scan enable tree: $total loads, $removed repeaters taken out, $added buffers in $level levels below\
    [$root getName]"
}
build_scan_enable_tree

# Build the trees for clk, pclk and tck. Dummy loads are left out, because the builder picks an SLVT inverter
# for them and then finds no layout for it (CTS-0118).
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -balance_levels \
  -repair_clock_nets -dont_use_dummy_load
foreach inst $kept {
  $inst setDoNotTouch 1
}

# Split the tree's long last branches. The builder's last branches drove up to 13 leaves over 100 um of the strip
# from one end, and on global routes those leaves arrived 90 ps after the others. Each last branch longer than the
# limit gets a buffer for each run of its loads along the strip, at the middle of the run, and its driver moves to
# the middle of its new loads. Some leaves spanned 50 to 80 um and broke the clock slew limit at TT.
proc load_span {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$ys]]
}
set db [ord::get_db]
set split_master [$db findMaster $clock_split_buffer]
set limit [expr {int($clock_split_span * 1000)}]
set split 0
set split_nets 0
set strong 0
set leaf_splits 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![string match clknet_* [$net getName]]} {
    continue
  }
  set driver ""
  set buffers {}
  set sinks {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[string match BUF* [$master getName]]} {
      lappend buffers $iterm
    } elseif {[$master isBlock] || [[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [$master getName]]} {
      lappend sinks $iterm
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }

  # A long leaf, whose loads are all registers and macros, is driven from the strongest clock buffer instead, since
  # another level there made the tree later on global routes than the slew it saves. A longer leaf still, whose
  # registers lie in two groups along its longer side with a gap wider than clock_leaf_gap between them, is cut at
  # the gap instead: the second group gets a twin of the leaf buffer, fed from the same net, and each buffer moves
  # to the middle of its group.
  if {[llength $sinks] > 0 && [llength $sinks] == [$net getITermCount] - 1} {
    lassign [load_span $sinks] x_low x_high y_low y_high
    if {$x_high - $x_low + $y_high - $y_low <= $limit} {
      continue
    }
    set index [expr {$x_high - $x_low >= $y_high - $y_low ? 1 : 2}]
    set ordered [lsort -integer -index $index [lmap iterm $sinks {load_entry $iterm}]]
    set gap 0
    set cut 0
    for {set i 1} {$i < [llength $ordered]} {incr i} {
      set step [expr {[lindex $ordered $i $index] - [lindex $ordered [expr {$i - 1}] $index]}]
      if {$step > $gap} {
        set gap $step
        set cut $i
      }
    }
    if {$x_high - $x_low + $y_high - $y_low <= $clock_leaf_gap_span * 1000 || $gap <= $clock_leaf_gap * 1000} {
      $driver swapMaster [$db findMaster $clock_leaf_strong_buffer]
      incr strong
      continue
    }
    set twin [odb::dbInst_create $block [$driver getMaster] "clock_leaf_twin_$leaf_splits"]
    set twin_net [odb::dbNet_create $block "clock_leaf_twin_net_$leaf_splits"]
    $twin_net setSigType CLOCK
    [$twin findITerm Y] connect $twin_net
    [$twin findITerm A] connect [[$driver findITerm A] getNet]
    foreach group [list [lrange $ordered 0 [expr {$cut - 1}]] [lrange $ordered $cut end]] inst [list $driver $twin] {
      foreach load $group {
        if {$inst eq $twin} {
          [lindex $load 0] disconnect
          [lindex $load 0] connect $twin_net
        }
      }
      set x [expr {round([::tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}]
      set y [expr {round([::tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group]))}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
    incr leaf_splits
    continue
  }

  # Split a last branch, whose loads are all tree buffers. The H-tree's own two-way branches are symmetric, and
  # the nets to the clock gates are balanced by level.
  set loads $buffers
  if {[llength $loads] < 3 || [llength $loads] != [$net getITermCount] - 1 \
      || ![string match $clock_branch_nets [$net getName]]} {
    continue
  }
  lassign [load_span $loads] x_low x_high y_low y_high
  if {$x_high - $x_low + $y_high - $y_low <= $limit} {
    continue
  }

  # Cut the loads, in order along the strip, into runs no longer than the limit
  set ordered [lsort -command {apply {{a b} {
    expr {[lindex [[$a getInst] getLocation] 0] - [lindex [[$b getInst] getLocation] 0]}
  }}} $loads]
  set runs {}
  set run {}
  set start ""
  foreach iterm $ordered {
    set x [lindex [[$iterm getInst] getLocation] 0]
    if {$start ne "" && $x - $start > $clock_split_span * 500} {
      lappend runs $run
      set run {}
      set start ""
    }
    if {$start eq ""} {
      set start $x
    }
    lappend run $iterm
  }
  lappend runs $run
  if {[llength $runs] < 2} {
    continue
  }
  incr split_nets
  set centres {}
  foreach run $runs {
    lassign [load_span $run] rx_low rx_high ry_low ry_high
    set x [expr {($rx_low + $rx_high) / 2}]
    set y [expr {($ry_low + $ry_high) / 2}]
    set buffer [odb::dbInst_create $block $split_master "clock_split_$split"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set run_net [odb::dbNet_create $block "clock_split_net_$split"]
    $run_net setSigType CLOCK
    foreach iterm $run {
      $iterm disconnect
      $iterm connect $run_net
    }
    [$buffer findITerm Y] connect $run_net
    [$buffer findITerm A] connect $net
    lappend centres $x $y
    incr split
  }
  set xs {}
  set ys {}
  foreach {x y} $centres {
    lappend xs $x
    lappend ys $y
  }
  $driver setLocation [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
}

# Clock each memory clock gate from the input net of the leaf buffer of the nearest register that shared its
# clock net, so that the gate takes a leaf buffer's place and its macro pin arrives with the registers. Hung on
# the leaf net itself, a macro's clock pin slowed the leaf and its registers by up to 80 ps. Where a clock gate
# drives that leaf, the memory gate joins the leaf net. The gates join after the branch splits: joined before,
# they counted as branch loads, and a split buffer that took only gates clocked the counter banks' macros up to
# 77 ps after their registers at FF, which failed hold on the BIST address into a counter macro by 3.6 ps.
proc distance {first second} {
  set box [$first getBBox]
  set other [$second getBBox]
  return [expr {abs(([$box xMin] + [$box xMax]) / 2 - ([$other xMin] + [$other xMax]) / 2) \
    + abs(([$box yMin] + [$box yMax]) / 2 - ([$other yMin] + [$other yMax]) / 2)}]
}
foreach entry $memory_gates {
  lassign $entry iterm neighbours
  set gate [$iterm getInst]
  set nearest ""
  foreach register $neighbours {
    set span [distance $register $gate]
    if {$nearest eq "" || $span < $best} {
      set nearest $register
      set best $span
    }
  }
  set leaf [[$nearest findITerm CLK] getNet]
  set driver ""
  foreach candidate [$leaf getITerms] {
    if {[$candidate isOutputSignal]} {
      set driver [$candidate getInst]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    $iterm connect $leaf
    puts "[$gate getName] on [$leaf getName] beside [$nearest getName]"
    continue
  }
  set net [[$driver findITerm A] getNet]
  $iterm connect $net
  puts "[$gate getName] on [$net getName], beside [$driver getName] of [$nearest getName]"
}

foreach entry $memory_gates {
  [[lindex $entry 0] getInst] setDoNotTouch 1
}
puts "Split $split_nets long branch nets with $split buffers, drove $strong long leaves from $clock_leaf_strong_buffer\
  and cut $leaf_splits long leaves at a gap"

# Move each leaf driver, a buffer or a clock gate, to the centre of the registers that it drives where the tree
# builder left it further away than clock_leaf_reach. The builder places a gated branch's buffers between the gate
# and its registers, up to 30 um from them.
set moved 0
foreach net [$block getNets] {
  set driver ""
  set points {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$master isBlock] || [[$iterm getMTerm] getName] ne "CLK" || [regexp {^(ICG|BUF)} [$master getName]]} {
      set points {}
      break
    } else {
      lappend points [lrange [load_entry $iterm] 1 2]
    }
  }
  if {$driver eq "" || ![llength $points] || ![regexp {^(BUF|ICGx1_)} [[$driver getMaster] getName]]} {
    continue
  }
  set x [expr {[::tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points])}]
  set y [expr {[::tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points])}]
  set box [$driver getBBox]
  set dx [expr {$x - ([$box xMin] + [$box xMax]) / 2.0}]
  set dy [expr {$y - ([$box yMin] + [$box yMax]) / 2.0}]
  if {hypot($dx, $dy) <= $clock_leaf_reach * [$block getDbUnitsPerMicron]} {
    continue
  }
  $driver setLocation [expr {round([$box xMin] + $dx)}] [expr {round([$box yMin] + $dy)}]
  $driver setPlacementStatus PLACED
  incr moved
}
puts "Moved $moved leaf drivers to the centre of their registers"
global_connect

# Legalize the tree's buffers before timing
detailed_placement
estimate_parasitics -placement

# Read the constraints again with the tree built, so that the port budgets count from the registers' mean arrival
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

puts "Before repair"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_clock_tree "after the tree"

# Give each clock sink's late arrival at the slow corner, in ps
proc sink_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  set arrival ""
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ slow \S+ clk \^ \(clock prop\)} [$path tag]]} {
      set arrival [expr {[$path arrival] * 1e12}]
    }
  }
  $paths finish
  return $arrival
}

# Collect the clk leaves: each buffer that drives clock sinks, with its sinks' mean arrival
proc clock_leaves {} {
  global macro_clock_pins

  # Update timing, which the path iterators don't do
  report_worst_slack -max
  set block [ord::get_db_block]
  set sinks [sta::all_registers -clock_pins]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach name $macro_clock_pins {
        lappend sinks {*}[get_pins -quiet "[$inst getName]/$name"]
      }
    }
  }
  set leaves {}
  set all {}
  foreach pin $sinks {
    set arrival [sink_arrival $pin]
    if {$arrival eq ""} {
      continue
    }
    lappend all $arrival
    set inst [sta::sta_to_db_inst [$pin instance]]
    set net [[$inst findITerm [get_name [$pin port]]] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict lappend leaves [[$iterm getInst] getName] $arrival
      }
    }
  }
  return [list $leaves [lsort -real $all]]
}

# Trim the clk tree: delay each leaf buffer whose sinks arrive early by a buffer ahead of it, in up to three
# rounds, so that the early tail joins the body of the distribution. The target is a quantile of all sink
# arrivals, since the late tail (macros, deep gated branches) can't be made earlier by delay.
set db [ord::get_db]
set trimmed 0
for {set round 1} {$round <= 3} {incr round} {
  lassign [clock_leaves] leaves all
  set target [lindex $all [expr {int($clock_trim_quantile * ([llength $all] - 1))}]]
  set limit [expr {$target - $clock_trim_window}]
  set early 0
  dict for {name arrivals} $leaves {
    set mean [expr {[::tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set leaf [$block findInst $name]
    if {$mean >= $limit || ![string match BUF* [[$leaf getMaster] getName]]} {
      continue
    }
    set input [$leaf findITerm A]
    set buffer [odb::dbInst_create $block [$db findMaster $clock_trim_buffer] "clock_trim_$trimmed"]
    $buffer setLocation {*}[$leaf getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [$input getNet]
    set net [odb::dbNet_create $block "clock_trim_net_$trimmed"]
    $net setSigType CLOCK
    $input disconnect
    $input connect $net
    [$buffer findITerm Y] connect $net
    incr trimmed
    incr early
  }
  puts [format "Trim round %d: target %.1f ps, %d leaves earlier than %.1f ps delayed" $round $target $early $limit]
  if {$early == 0} {
    break
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
}
puts "Added $trimmed clock trim buffers"
report_worst_slack -max
report_clock_tree "after trimming"

# Repair slew, capacitance and fanout, with the test controls released
repair_electrical

# Repair timing with scan_en free, so that the shift paths along the chains get hold buffers too
unset_case_analysis [get_ports scan_en]
repair_timing -setup -repair_tns 100 -setup_margin $tree_setup_margin
repair_hold
set_case_analysis 0 [get_ports scan_en]

# Repair slew again, since the hold repair's delay cells can drive long wires
repair_electrical

detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

estimate_parasitics -placement
puts "After repair, functional mode"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_clock_tree "after repair"
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 1 \
  > $build/6_2_cts_setup_paths.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 \
  > $build/6_2_cts_hold_paths.txt
report_design_area
report_memory_gates $build/6_2_cts_memory_gates.txt

write_db $build/6_2_cts_func.odb
