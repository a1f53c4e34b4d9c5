# Floorplan, scan and threshold targets on a database

source [file join [file dirname [info script]] trace_chains.tcl]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set floorplan [setting CHECK_FLOORPLAN build/flow/3_scan.odb]
set database [setting CHECK_DATABASE build/flow/6_final.odb]
set description [setting SCAN_DESCRIPTION doc/scan_chains.txt]
set failures 0

# The specification's targets
set utilization_target 54.0
# The outline was frozen at RTL freeze from 54%; an RTL change after freeze may move the utilization of the
# frozen core by up to a point before the outline must be reopened
set utilization_tolerance 1.0
set chain_count 16
set chain_spread 5
set slvt_share_max 28.0

proc fail {text} {
  global failures
  puts "FAIL: $text"
  incr failures
}

proc finish {} {
  global failures
  if {$failures > 0} {
    puts "TARGETS FAIL: $failures problems"
    exit 1
  }
  puts "TARGETS PASS"
  exit 0
}

foreach file [list $floorplan $database $description] {
  if {![file exists $file]} {
    fail "$file does not exist"
  }
}
if {$failures > 0} {
  finish
}

# Utilization of cells, taps and macros over the core at the floorplan
puts "Reading the floorplan $floorplan"
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan
set floorplan_block [[$floorplan_db getChip] getBlock]
set scale [expr {double([$floorplan_block getDbUnitsPerMicron])}]
set core [$floorplan_block getCoreArea]
set used 0.0
set counted 0
foreach inst [$floorplan_block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [$master getWidth] / $scale * [$master getHeight] / $scale}]
  incr counted
}
set core_area [expr {[$core dx] / $scale * [$core dy] / $scale}]
set utilization [expr {100.0 * $used / $core_area}]
puts [format "Utilization at the floorplan: %.1f of %.1f um2 (%d instances), %.2f%%" $used $core_area $counted $utilization]
if {abs($utilization - $utilization_target) > $utilization_tolerance} {
  fail [format "utilization %.2f%% is not within %.1f points of %.0f%%" $utilization $utilization_tolerance \
    $utilization_target]
}
odb::dbDatabase_destroy $floorplan_db

puts "Reading $database"
read_db $database
set block [ord::get_db_block]

# Read the chain description: each chain's flops in shift order
set listed {}
set handle [open $description]
set chain -1
while {[gets $handle line] >= 0} {
  if {[regexp {^chain ([0-9]+)$} $line -> chain]} {
    dict set listed $chain {}
  } elseif {[regexp {^  ([0-9]+)  (\S+)  (\S+)  (\S+)$} $line -> position name]} {
    dict lappend listed $chain $name
  }
}
close $handle

# Trace every chain from scan_in to scan_out and hold it to the description
set lengths {}
set on_chains {}
for {set index 0} {$index < $chain_count} {incr index} {
  if {[catch {trace_chain $block $index} result]} {
    fail $result
    continue
  }
  lassign $result flops lockups inversions port
  set names {}
  foreach flop $flops {
    lappend names [$flop getName]
    dict incr on_chains [$flop getName]
  }
  set polarity [expr {$inversions % 2 ? "inverted" : "true"}]
  puts [format "Chain %2d: %d flops, %d lockup latches, scan_out %s, ends at %s" $index [llength $flops] $lockups \
    $polarity $port]
  if {$port ne "scan_out\[$index\]"} {
    fail "chain $index ends at $port"
  }
  lappend lengths [llength $flops]
  if {![dict exists $listed $index]} {
    fail "chain $index is not in $description"
  } elseif {[dict get $listed $index] ne $names} {
    set expected [dict get $listed $index]
    for {set i 0} {$i < [llength $names] && [lindex $names $i] eq [lindex $expected $i]} {incr i} {}
    fail "chain $index differs from $description at flop [expr {$i + 1}]: [lindex $names $i] in the database,\
      [lindex $expected $i] in the description ([llength $names] against [llength $expected] flops)"
  }
}
if {[dict size $listed] != $chain_count} {
  fail "$description lists [dict size $listed] chains"
}

# Balance, and every scan flop on exactly one chain
if {[llength $lengths] > 0} {
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  puts "Traced [llength $lengths] chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
  if {[llength $lengths] != $chain_count} {
    fail "[llength $lengths] chains traced, not $chain_count"
  }
  if {$spread > $chain_spread} {
    fail "chain lengths differ by $spread flops, more than $chain_spread"
  }
}
set scan_flops 0
set missing {}
set spare_flops 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    incr spare_flops [string match SDFH* [[$inst getMaster] getName]]
    continue
  }
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
    if {![dict exists $on_chains [$inst getName]]} {
      lappend missing [$inst getName]
    }
  }
}
if {[llength $missing] > 0} {
  fail "[llength $missing] scan flops are on no chain, among them [join [lrange $missing 0 4] {, }]"
}
dict for {name count} $on_chains {
  if {$count > 1} {
    fail "$name is on $count chains"
  }
}
puts "$scan_flops scan flops, [dict size $on_chains] of them on the chains; $spare_flops spare flops off the chains"

# Every scan flop and clock gate takes scan_en, through buffers only
set enable_pins {}
set pending [list [[$block findBTerm scan_en] getNet]]
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend pending $output
      }
    } elseif {[regexp {^(SDFH|ICG)} $master] && [[$iterm getMTerm] getName] eq "SE"} {
      dict set enable_pins [$inst getName] 1
    }
  }
}
set without {}
set gates 0
foreach inst [$block getInsts] {
  if {[regexp {^(SDFH|ICG)} [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    incr gates [string match ICG* [[$inst getMaster] getName]]
    if {![dict exists $enable_pins [$inst getName]]} {
      lappend without [$inst getName]
    }
  }
}
puts "scan_en reaches [dict size $enable_pins] scan flops and clock gates ($gates clock gates)"
if {[llength $without] > 0} {
  fail "[llength $without] scan flops or clock gates do not take scan_en, among them [join [lrange $without 0 4] {, }]"
}

# SLVT share of the logic instances; taps, fill and decap have no threshold that matters
set instances 0
set slvt 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    continue
  }
  incr instances
  if {[string match *_ASAP7_75t_SL $master]} {
    incr slvt
  }
}
if {$instances == 0} {
  fail "no logic instances in $database"
} else {
  set share [expr {100.0 * $slvt / $instances}]
  puts [format "SLVT instances: %d of %d (%.2f%%)" $slvt $instances $share]
  if {$share > $slvt_share_max} {
    fail [format "SLVT share %.2f%% is over %.0f%%" $share $slvt_share_max]
  }
}

finish
