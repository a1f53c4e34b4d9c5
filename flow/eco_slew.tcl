# Skyros-MCG clock pin slew at TT for the timing ECO
#
# Sign-off holds every clock pin to 60 ps of slew at TT. The global router keeps only the trees' upper nets on M4
# and up and routes the leaves on M2 and M3 like signals, so a leaf can pass on the tree's estimate and miss once
# extracted. This run times the routed database on the ECO's extraction with the TT libraries alone and lists each
# leaf with a sink over the split limit; flow/eco.tcl gives each such leaf a second buffer near its far sinks.

source flow/late_settings.tcl
source flow/eco_settings.tcl
read_db $build/6_3_route.odb
suppress_message STA 1212
foreach vt {LVT RVT SLVT} {
  foreach family {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${vt}_TT_nldm_2*.lib*]] 0]
  }
}
foreach macro {fakeregfile_32x46 fakeram_256x64 fakeregfile_128x64} {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $build/6_4_eco.spef

# The worst sink of each clock net, over registers' and macros' clock pins
set worst {}
set pins 0
foreach pin [sta::all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  # Spare flops hang on their tie nets, with no clock
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  incr pins
  set slew [get_property $pin slew_max]
  set net [[$inst findITerm [get_name [$pin port]]] getNet]
  if {$net eq "NULL"} {
    error "clock pin [get_full_name $pin] has no net"
  }
  set name [$net getName]
  if {![dict exists $worst $name] || $slew > [lindex [dict get $worst $name] 0]} {
    dict set worst $name [list $slew [$inst getName]]
  }
}
if {!$pins} {
  error "no clock pins found"
}

# List the leaves over the limit, worst first: driver, worst sink, its slew (ps)
set over {}
dict for {name entry} $worst {
  lassign $entry slew sink
  if {$slew > $clock_slew_split_limit} {
    set driver ""
    foreach iterm [[[ord::get_db_block] findNet $name] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[$iterm getInst] getName]
      }
    }
    if {$driver eq ""} {
      error "clock net $name over the split limit has no driving cell"
    }
    lappend over [list $slew $driver $sink $name]
  }
}
set worst_slew [tcl::mathfunc::max {*}[lmap entry [dict values $worst] {lindex $entry 0}]]
set file [open $build/6_4_eco_slew.txt w]
puts $file "# Clock leaves with a sink over $clock_slew_split_limit ps of slew at TT on the ECO's extraction:\
  slew (ps), leaf driver, worst sink, net. Written by flow/eco_slew.tcl."
foreach entry [lsort -real -decreasing -index 0 $over] {
  lassign $entry slew driver sink name
  puts $file [format "%.1f %s %s %s" $slew $driver $sink $name]
}
close $file
puts [format "ECO: %d clock pins on %d nets, worst slew at TT %.1f ps; %d leaves over %.1f ps" $pins \
  [dict size $worst] $worst_slew [llength $over] $clock_slew_split_limit]
