# Skyros-MCG base-layer dump: every row and instance of a database, and the pins of the spare cells, as
# tab-separated lines for flow/base_records.py (the spare inventory and the base-layer digest) and for the own
# spare check (tests/spares/check_spares.py).
#
# DUMP_DATABASE names the database (default: the final one), DUMP_OUTPUT the file.

set database [expr {[info exists ::env(DUMP_DATABASE)] ? $::env(DUMP_DATABASE) : "$::env(FLOW_BUILD)/6_final.odb"}]
set output $::env(DUMP_OUTPUT)
read_db $database
set block [ord::get_db_block]
set file [open $output.tmp w]
puts $file "# base-layer dump of $database, written by flow/base_dump.tcl"
puts $file [join [list units [$block getDbUnitsPerMicron]] \t]
set die [$block getDieArea]
puts $file [join [list die [$die xMin] [$die yMin] [$die xMax] [$die yMax]] \t]
set core [$block getCoreArea]
puts $file [join [list core [$core xMin] [$core yMin] [$core xMax] [$core yMax]] \t]
foreach row [$block getRows] {
  set box [$row getBBox]
  puts $file [join [list row [$row getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient] \
    [[$row getSite] getName]] \t]
}
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  set box [$inst getBBox]
  puts $file [join [list inst [$inst getName] [$master getName] [$master getType] $x $y [$inst getOrient] \
    [$inst getPlacementStatus] [$inst isDoNotTouch] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \t]
  incr count
  if {[string match spare_* [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      puts $file [join [list pin [$inst getName] [[$iterm getMTerm] getName] [$iterm getIoType] \
        [expr {$net eq "NULL" ? "-" : [$net getName]}] \
        [expr {$net eq "NULL" ? "-" : [$net isDoNotTouch]}]] \t]
    }
  }
}
close $file
file rename -force $output.tmp $output
puts "Dumped [llength [$block getRows]] rows and $count instances of $database to $output"
