# Skyros-MCG scan chain stitching

source flow/late_settings.tcl
read_db $build/5_place.odb

set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Name the clock port behind a net, through buffers, inverters and clock gates.
# Answers are kept by net, because every flop on a leaf net would otherwise walk its hundreds of pins again.
set clock_of_net {}
proc clock_source {net} {
  global clock_of_net
  set name [$net getName]
  if {[dict exists $clock_of_net $name]} {
    return [dict get $clock_of_net $name]
  }
  set source ""
  foreach bterm [$net getBTerms] {
    set source [$bterm getName]
  }
  if {$source eq ""} {
    foreach candidate [$net getITerms] {
      if {![$candidate isOutputSignal]} {
        continue
      }
      set inst [$candidate getInst]
      set input [$inst findITerm CLK]
      if {$input eq "NULL"} {
        set input [$inst findITerm A]
      }
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set source [clock_source [$input getNet]]
      }
      break
    }
  }
  if {$source eq ""} {
    error "no clock port found behind net $name"
  }
  dict set clock_of_net $name $source
  return $source
}

# Name the clock gate behind a net, through buffers and inverters, or nothing for a free-running branch
set gate_of_net {}
proc clock_gate {net} {
  global gate_of_net
  set name [$net getName]
  if {[dict exists $gate_of_net $name]} {
    return [dict get $gate_of_net $name]
  }
  set gate ""
  foreach candidate [$net getITerms] {
    if {![$candidate isOutputSignal]} {
      continue
    }
    set inst [$candidate getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set gate [$inst getName]
    } else {
      set input [$inst findITerm A]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set gate [clock_gate [$input getNet]]
      }
    }
    break
  }
  dict set gate_of_net $name $gate
  return $gate
}

# Collect the scan flops with their clock, the centre of their cell and their clock gate
set flops {}
set spares 0
foreach inst [$block getInsts] {
  if {![regexp $scan_stitch_flop_pattern [[$inst getMaster] getName]]} {
    continue
  }
  if {[string match $scan_spare_pattern [$inst getName]]} {
    incr spares
    continue
  }
  foreach pattern $scan_off_chain {
    if {[string match $pattern [$inst getName]]} {
      error "[$inst getName] is a scan flop but must stay off the chains"
    }
  }
  set box [$inst getBBox]
  set clock_net [[$inst findITerm CLK] getNet]
  set clock [clock_source $clock_net]
  lappend flops [list $inst $clock [expr {0.5 * ([$box xMin] + [$box xMax]) / $units}] \
    [expr {0.5 * ([$box yMin] + [$box yMax]) / $units}] [clock_gate $clock_net]]
}
set flop_count [llength $flops]
puts "Found $flop_count scan flops, and $spares spare scan flops that stay off the chains"
if {$flop_count < $scan_chain_count} {
  error "too few scan flops ($flop_count) for $scan_chain_count chains"
}

# Split the flops by height into bands of equal count, one band for each chain
set by_height [lsort -real -index 3 [lsort -real -index 2 $flops]]
set chains {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $scan_chain_count}]
  set last [expr {($chain + 1) * $flop_count / $scan_chain_count - 1}]
  lappend chains [lrange $by_height $first $last]
}

# Order one band west to east. Each clock is one run, the runs by their mean x. Within a clock, the band is cut
# into windows along x, and in each window the flops behind one clock gate stay together as one run, placed at
# the run's mean x among the free-running flops, which keep their own x. Neighbours on a chain then mostly share
# a branch of the tree, whose skew is small, so fewer shift paths need hold buffers than in plain x order, while
# the window keeps the chain from running back and forth along the band.
proc runs_by_mean_x {flops index} {
  set runs {}
  foreach flop $flops {
    set key [lindex $flop $index]
    if {$key eq ""} {
      set key "free [lindex $flop 0]"
    } elseif {$index == 4} {
      lappend key [expr {int(floor([lindex $flop 2] / $::scan_gate_window))}]
    }
    dict lappend runs $key $flop
  }
  set keyed {}
  dict for {key members} $runs {
    set sum 0.0
    foreach flop $members {
      set sum [expr {$sum + [lindex $flop 2]}]
    }
    lappend keyed [list [expr {$sum / [llength $members]}] [lsort -real -index 2 $members]]
  }
  set ordered {}
  foreach run [lsort -real -index 0 $keyed] {
    lappend ordered [lindex $run 1]
  }
  return $ordered
}
proc order_band {band} {
  global sync_first_stage
  set order {}
  foreach clock_run [runs_by_mean_x $band 1] {
    foreach gate_run [runs_by_mean_x $clock_run 4] {
      lappend order {*}$gate_run
    }
  }

  # Keep the first stage of a synchronizer off the end of its clock's run, where it would drive a lockup latch
  # or scan_out: it samples an asynchronous input, so it must feed its second stage and same-clock flops only
  set last [expr {[llength $order] - 1}]
  for {set index 0} {$index <= $last} {incr index} {
    set flop [lindex $order $index]
    if {$index < $last && [lindex $order $index+1 1] eq [lindex $flop 1]} {
      continue
    }
    if {![string match $sync_first_stage [[lindex $flop 0] getName]]} {
      continue
    }
    if {$index == 0 || [lindex $order $index-1 1] ne [lindex $flop 1]} {
      error "[[lindex $flop 0] getName] is alone in its clock's run"
    }
    set order [lreplace $order $index-1 $index $flop [lindex $order $index-1]]
  }
  return $order
}

# Place a new cell near a point; detailed placement legalizes it
proc place_near {inst x y} {
  global units
  $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
  $inst setPlacementStatus PLACED
}

# Give the net on an output pin, making one if the pin is open
proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

set buffer_master [$db findMaster $scan_port_buffer]
set gate_master [$db findMaster $scan_out_gate]
lassign [split $scan_mode_pin /] scan_mode_inst scan_mode_term
set scan_mode_net [[[$block findInst $scan_mode_inst] findITerm $scan_mode_term] getNet]
if {$scan_mode_net eq "NULL"} {
  error "$scan_mode_pin drives no net"
}

set latch_master [$db findMaster $scan_lockup_latch]
set core [$block getCoreArea]
set core_west [expr {[$core xMin] / double($units)}]
set core_east [expr {[$core xMax] / double($units)}]

# Buffer scan_mode at the east edge for the scan_out gates. Case analysis holds the net in every repair after
# placement, so no later stage would buffer its 300 um run to them.
set mode_buffer [odb::dbInst_create $block [$db findMaster $scan_port_buffer] scan_out_mode_buffer]
place_near $mode_buffer [expr {$core_east - 2.0}] [expr {([$core yMin] + [$core yMax]) / 2.0 / $units}]
[$mode_buffer findITerm A] connect $scan_mode_net
set scan_mode_net [odb::dbNet_create $block scan_out_mode]
[$mode_buffer findITerm Y] connect $scan_mode_net

set description {}
set lockups 0
set lengths {}

for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set order [order_band [lindex $chains $chain]]
  set in_name "scan_in\[$chain\]"
  set out_name "scan_out\[$chain\]"

  # Buffer scan_in at the west edge
  set in_port [$block findBTerm $in_name]
  set in_net [$in_port getNet]
  if {[llength [$in_net getITerms]] != 0} {
    error "$in_name already drives [llength [$in_net getITerms]] pins"
  }
  set first_y [lindex $order 0 3]
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  place_near $buffer [expr {$core_west + 0.5}] $first_y
  [$buffer findITerm A] connect $in_net
  set shift_net [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$buffer findITerm Y] connect $shift_net

  # Link each flop's scan input to the previous output, with a lockup latch between clocks
  set lines [list "chain $chain" "  scan_in   $in_name" "  scan_out  $out_name" "  length    [llength $order]"]
  set previous ""
  set position 0
  foreach flop $order {
    lassign $flop inst clock x y gate
    if {$previous ne "" && [lindex $previous 1] ne $clock} {
      lassign $previous launch launch_clock launch_x launch_y
      set name "scan_lockup_${chain}_$lockups"
      set latch [odb::dbInst_create $block $latch_master $name]
      place_near $latch [expr {0.5 * ($launch_x + $x)}] [expr {0.5 * ($launch_y + $y)}]
      [$latch findITerm D] connect $shift_net
      [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
      set shift_net [odb::dbNet_create $block "${name}_q"]
      [$latch findITerm Q] connect $shift_net
      lappend lines "  lockup  $name  $launch_clock  non-inverting"
      incr lockups
    }
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      error "[$inst getName]/SI is already connected to [[$scan_input getNet] getName]"
    }
    $scan_input connect $shift_net
    set shift_net [output_net [$inst findITerm QN] "[$inst getName]_scan"]
    incr position
    lappend lines "  $position  [$inst getName]  $clock  inverting"
    set previous $flop
  }

  # Drive scan_out from the chain's last flop through the port buffer, in place of the RTL's tie-low
  set out_net [[$block findBTerm $out_name] getNet]
  set port_buffer ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set port_buffer [$iterm getInst]
    }
  }
  if {$port_buffer eq "" || [$port_buffer findITerm A] eq "NULL"} {
    error "$out_name has no port buffer to take the chain"
  }
  # Gate the chain's end with scan_mode, so that scan_out stays 0 in functional mode: the chains end on flops
  # that no reset clears, and an unknown output would otherwise leave the block after reset
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
  set port_box [$port_buffer getBBox]
  place_near $gate [expr {[$port_box xMin] / double($units) - 1.0}] [expr {[$port_box yMin] / double($units)}]
  [$gate findITerm A] connect $shift_net
  [$gate findITerm B] connect $scan_mode_net
  set shift_net [odb::dbNet_create $block "scan_out_gated_$chain"]
  [$gate findITerm Y] connect $shift_net
  set tie_net [[$port_buffer findITerm A] getNet]
  [$port_buffer findITerm A] disconnect
  [$port_buffer findITerm A] connect $shift_net
  if {$tie_net ne "NULL"} {
    set loads 0
    set ties {}
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
        lappend ties [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$tie_net getBTerms]] == 0} {
      foreach tie $ties {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $tie_net
    }
  }
  set parity [expr {[llength $order] % 2 ? "inverted" : "true"}]
  lappend lines "  scan_out polarity against scan_in: $parity" "  scan_out gated: AND with scan_mode, 0 in functional mode" "end" ""
  lappend description {*}$lines
  lappend lengths [llength $order]
  puts [format "Chain %2d: %d flops, west flop at y %.2f um, %s" $chain [llength $order] $first_y $parity]
}

set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
puts "Stitched $scan_chain_count chains of $shortest to $longest flops with $lockups lockup latches"
if {$longest - $shortest > $scan_length_spread} {
  error "chain lengths differ by [expr {$longest - $shortest}] flops, more than $scan_length_spread"
}

# Legalize the new buffers and latches, and connect their supplies
detailed_placement
global_connect
check_placement -verbose

# Write the scan chain description beside the database's other hand-off views
set file [open $scan_description w]
puts $file "# Scan chains of skyros_mcg, in shift order from scan_in to scan_out"
puts $file "# Generated by flow/scan_stitch.tcl (make scan-stitch, then make views) from the placed database; do not edit"
puts $file "# Flop lines: position, instance, clock, polarity from SI to QN (SDFH has QN only, so every flop inverts)"
puts $file "# Lockup lines: DLLx1 latch, transparent while its clock is low, not counted in the length"
puts $file ""
puts $file [join $description \n]
close $file
puts "Wrote $scan_description"

write_db $build/6_1_scan.odb
