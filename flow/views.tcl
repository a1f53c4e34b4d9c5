# Skyros-MCG netlist and LEF abstract

source flow/views_settings.tcl

read_db $build/6_final.odb
set block [ord::get_db_block]

# Write the scan-inserted netlist without the physical-only cells, with and without supply pins
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical_only [$master getName]
    }
  }
}
file mkdir $views_dir/verilog $views_dir/lef
write_verilog -remove_cells $physical_only $views_dir/verilog/skyros_mcg.v
write_verilog -include_pwr_gnd -remove_cells $physical_only $views_dir/verilog/skyros_mcg.pg.v

# Write the abstract with every occupied layer covered by an obstruction
write_abstract_lef -bloat_occupied_layers $views_work/skyros_mcg.abstract.lef

# Collect each supply's M8 straps. The block's supply terminals hold only the M9 straps, so the abstract
# leaves out M8, which the chip grid also lands on.
set units [$block getDbUnitsPerMicron]
set straps {}
foreach supply {VDD VSS} {
  set rects {}
  foreach swire [[$block findNet $supply] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
        lappend rects [format "        RECT  %g %g %g %g ;" {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
          expr {$value / double($units)}
        }]]
      }
    }
  }
  if {![llength $rects]} {
    error "$supply has no M8 straps"
  }
  dict set straps $supply $rects
}

# Add the M8 straps to the supply pins, and keep obstructions on the signal layers M1 to M7 only,
# so that the chip grid can reach the M8 and M9 pins
set die [$block getDieArea]
set outline [format "%g %g %g %g" {*}[lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
  expr {$value / double($units)}
}]]
set input [open $views_work/skyros_mcg.abstract.lef]
set lines [split [read $input] \n]
close $input
set output [open $views_dir/lef/skyros_mcg.lef w]
set pin ""
set supply_layers {}
foreach line $lines {
  if {$pin eq "OBS"} {
    if {$line eq "  END"} {
      puts $output $line
      set pin ""
    }
    continue
  }
  if {[regexp {^  PIN (\S+)} $line -> pin]} {
  } elseif {[regexp {^  END } $line]} {
    set pin ""
  }
  if {[dict exists $straps $pin] && [regexp {^      LAYER (\S+)} $line -> layer]} {
    dict lappend supply_layers $pin $layer
  }
  if {[dict exists $straps $pin] && $line eq "    END"} {
    puts $output "      LAYER M8 ;"
    puts $output [join [dict get $straps $pin] \n]
    dict lappend supply_layers $pin M8
  }
  if {$line eq "  OBS"} {
    puts $output $line
    foreach layer {M1 M2 M3 M4 M5 M6 M7} {
      puts $output "    LAYER $layer ;"
      puts $output "     RECT  $outline ;"
    }
    set pin OBS
    continue
  }
  puts $output $line
}
close $output

# Check that each supply has pins on M8 and M9 and nothing else
foreach supply {VDD VSS} {
  if {![dict exists $supply_layers $supply] || [lsort -unique [dict get $supply_layers $supply]] ne {M8 M9}} {
    error "the abstract's $supply pin has layers [expr {[dict exists $supply_layers $supply] ? [dict get $supply_layers $supply] : {none}}], not M8 and M9"
  }
}
puts "Wrote $views_dir/lef/skyros_mcg.lef"
