# Skyros-MCG constraints check

source flow/flow_settings.tcl
set mode $::env(CHECK_MODE)
set database [expr {[info exists ::env(CHECK_DATABASE)] ? $::env(CHECK_DATABASE) : "$build/5_1_global_place.odb"}]
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/$mode.sdc"}]
puts "Checking $sdc on $database"
read_db $database
read_slow_libraries
set block [ord::get_db_block]
set failures 0

# Read the constraints, and count every timer warning on the way, such as a name that matches nothing
utl::teeStringBegin
read_sdc $sdc
set messages [utl::teeStringEnd]
set warnings 0
foreach line [split $messages "\n"] {
  if {[regexp {\[(WARNING|ERROR) STA-[0-9]+\]} $line]} {
    puts "FAIL: $line"
    incr warnings
  }
}
puts "$warnings warnings while reading $sdc"
incr failures $warnings

# OpenSTA passes no clock edge through a clock gate whose test enable is held at 1, which would leave
# the gated registers unclocked in shift mode. Hold the test enables at 0 in this session instead, so
# that the clock reaches those registers as it does in silicon.
if {$mode eq "shift"} {
  set test_enables {}
  foreach cell [get_cells -filter "ref_name =~ ICG*" *] {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin lib_pin_name] eq "SE"} {
        lappend test_enables $pin
      }
    }
  }
  suppress_message STA 1521
  set_case_analysis 0 $test_enables
  puts "Opened [llength $test_enables] clock gates for the timer"
}

# Find the unconstrained endpoints. Scan inputs with no net yet belong to the chain stitching, and an
# endpoint that only a maximum delay bounds (a reset pin bypassed in scan mode) has no hold check
# by design, so both are counted apart.
with_output_to_variable report {
  check_setup -verbose -unconstrained_endpoints
}
set unstitched 0
set bounded 0
set unconstrained 0
foreach line [lrange [split $report "\n"] 1 end] {
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  set slash [string last / $name]
  set inst "NULL"
  if {$slash > 0} {
    set inst [$block findInst [string map {[ \\[ ] \\]} [string range $name 0 [expr {$slash - 1}]]]]
  }
  if {$inst ne "NULL"} {
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    if {$iterm ne "NULL" && [$iterm getNet] eq "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
      incr unstitched
      continue
    }
    set pin [get_pins [string map {[ \\[ ] \\]} $name]]
    if {[get_property $pin slack_max] < 1e29} {
      puts "Bounded by a maximum delay alone: $name"
      incr bounded
      continue
    }
  }
  puts "FAIL: unconstrained endpoint $name"
  incr unconstrained
}
puts "$unconstrained unconstrained endpoints in $mode mode, $bounded bounded by a maximum delay alone, $unstitched scan inputs not stitched yet"
incr failures $unconstrained

if {$failures > 0} {
  error "constraints check failed in $mode mode: $failures problems"
}
puts "Constraints check passed in $mode mode"
