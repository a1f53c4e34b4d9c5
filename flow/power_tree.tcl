# Clock tree cells and leaf placement

set database $::env(POWER_DATABASE)
set output_dir $::env(POWER_TREE_DIR)
if {![file exists $database]} {
  puts "TREE ERROR: database $database does not exist"
  exit 1
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "TREE ERROR: $database holds no block"
  exit 1
}
set microns [expr {double([$block getDbUnitsPerMicron])}]
puts "Tracing the clock nets of $database"

# Give an instance's centre in um
proc centre {inst} {
  global microns
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $microns}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $microns}]]
}

# Name the role of a cell on a clock net by its master
proc role {inst mterm} {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    return macro
  }
  if {[regexp {^ICG} $master]} {
    return [expr {$mterm eq "CLK" ? "gate" : "gate_enable"}]
  }
  if {[regexp {^(SDF|DFF|DLL|DHL)} $master]} {
    return [expr {$mterm eq "CLK" ? "register" : "register_data"}]
  }
  if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
    return buffer
  }
  return other
}

# Walk each clock from its port through buffers and clock gates
set cells [open $output_dir/clock_cells.tsv w]
set leaves [open $output_dir/clock_leaves.tsv w]
puts $cells "instance\tmaster\trole\tclock\tgate\tx_um\ty_um"
puts $leaves "driver\tmaster\trole\tclock\tgate\tnet\tregisters\tmacros\tx_um\ty_um\tsink_x_um\tsink_y_um\tdistance_um"
set seen [dict create]
set other_roles 0
foreach clock {clk pclk tck} {
  set port [$block findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    puts "TREE ERROR: no net on port $clock"
    exit 1
  }
  set queue [list [list [$port getNet] -]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net gate
    set queue [lrange $queue 1 end]
    set sinks {}
    set registers 0
    set macros 0
    set driver ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set mterm [[$iterm getMTerm] getName]
      if {[$iterm isOutputSignal]} {
        set driver $inst
        continue
      }
      set kind [role $inst $mterm]
      switch $kind {
        macro {
          lappend sinks [list [expr {[lindex [$iterm getAvgXY] 1] / $microns}] [expr {[lindex [$iterm getAvgXY] 2] / $microns}]]
          incr macros
        }
        register {
          lappend sinks [centre $inst]
          incr registers
        }
        register_data - gate_enable {
          puts "TREE ERROR: clock $clock reaches [$inst getName]/$mterm, which is not a clock pin"
          exit 1
        }
        default {
          set name [$inst getName]
          if {[dict exists $seen $name]} continue
          dict set seen $name 1
          if {$kind eq "other"} {
            incr other_roles
          }
          set next_gate [expr {$kind eq "gate" ? $name : $gate}]
          lassign [centre $inst] x y
          puts $cells [format "%s\t%s\t%s\t%s\t%s\t%.3f\t%.3f" $name [[$inst getMaster] getName] $kind $clock \
            $next_gate $x $y]
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend queue [list [$out getNet] $next_gate]
            }
          }
        }
      }
    }

    # Record a leaf: a net that reaches registers or macro clock pins
    if {[llength $sinks] && $driver ne ""} {
      set sum_x 0.0
      set sum_y 0.0
      foreach point $sinks {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
      }
      set sink_x [expr {$sum_x / [llength $sinks]}]
      set sink_y [expr {$sum_y / [llength $sinks]}]
      lassign [centre $driver] x y
      set distance [expr {hypot($x - $sink_x, $y - $sink_y)}]
      set driver_role [role $driver CLK]
      puts $leaves [format "%s\t%s\t%s\t%s\t%s\t%s\t%d\t%d\t%.3f\t%.3f\t%.3f\t%.3f\t%.3f" [$driver getName] \
        [[$driver getMaster] getName] $driver_role $clock $gate [$net getName] $registers $macros $x $y \
        $sink_x $sink_y $distance]
    }
  }
}
close $cells
close $leaves
puts "Clock cells [dict size $seen], of which $other_roles neither buffer nor clock gate"
puts "TREE DONE"
