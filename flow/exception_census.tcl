# Skyros-MCG timing exception census

source flow/flow_settings.tcl
set mode $::env(CENSUS_MODE)
set sdc_files $::env(CENSUS_SDC)
set output $::env(CENSUS_OUTPUT)
set database [expr {[info exists ::env(CENSUS_DATABASE)] ? $::env(CENSUS_DATABASE) : "$build/6_final.odb"}]
set exception_commands {set_false_path set_max_delay set_min_delay set_multicycle_path set_clock_groups}

# Stop with a message and a non-zero exit
proc census_error {message} {
  puts stderr "CENSUS ERROR ($::mode): $message"
  exit 1
}

# Split a command's text into its words as Tcl would, without substituting anything
proc command_words {text} {
  set words {}
  set word ""
  set depth 0
  set quoted 0
  foreach char [split [string map [list "\\\n" " "] $text] ""] {
    if {$depth == 0 && !$quoted && [string is space $char]} {
      if {$word ne ""} {
        lappend words $word
        set word ""
      }
      continue
    }
    switch -- $char {
      "\[" - "\{" { incr depth }
      "\]" - "\}" { incr depth -1 }
      "\"" { if {$depth == 0} { set quoted [expr {!$quoted}] } }
    }
    append word $char
  }
  if {$word ne ""} {
    lappend words $word
  }
  return $words
}

# Sort an exception's words into points, flags, value and comment; the caller names the place for messages
proc exception_fields {command words place} {
  set fields [dict create points {} flags {} values {} comment ""]
  set flags {-ignore_clock_latency}
  if {$command in {set_false_path set_multicycle_path}} {
    lappend flags -setup -hold
  }
  for {set index 0} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    if {$word in {-from -to -through -comment}} {
      incr index
      if {$index >= [llength $words]} {
        census_error "$place: $command has no value after $word"
      }
      if {$word eq "-comment"} {
        dict set fields comment [lindex $words $index]
      } else {
        dict lappend fields points $word [lindex $words $index]
      }
    } elseif {$word in $flags} {
      dict lappend fields flags $word
    } elseif {[string index $word 0] eq "-" && ![string is double -strict $word]} {
      census_error "$place: $command has an option that the census does not read: $word"
    } else {
      dict lappend fields values $word
    }
  }
  set expected [expr {$command eq "set_false_path" ? 0 : 1}]
  if {[llength [dict get $fields values]] != $expected} {
    census_error "$place: $command takes $expected value, found: [dict get $fields values]"
  }
  if {![llength [dict get $fields points]]} {
    census_error "$place: $command has no -from, -through or -to"
  }
  return $fields
}

# Give the reason of the exception at a line: its comment block above, within the same paragraph
proc reason_above {lines number} {
  set reason {}
  for {set index [expr {$number - 2}]} {$index >= 0} {incr index -1} {
    set text [string trim [lindex $lines $index]]
    if {$text eq ""} {
      break
    }
    if {[string index $text 0] eq "#"} {
      set reason [linsert $reason 0 [string trim [string range $text 1 end]]]
    } elseif {[llength $reason]} {
      break
    }
  }
  return [join $reason " "]
}

# Parse the SDC text: every exception command with its file, line, words and reason, following each source
set parsed [dict create]
set pending $sdc_files
set read_files {}
while {[llength $pending]} {
  set pending [lassign $pending file]
  set key [file normalize $file]
  if {$key in $read_files} {
    continue
  }
  lappend read_files $key
  if {[catch {open $file} stream]} {
    census_error "can't read $file: $stream"
  }
  set lines [split [read $stream] \n]
  close $stream
  set index 0
  while {$index < [llength $lines]} {
    set line [lindex $lines $index]
    set number [expr {$index + 1}]
    incr index
    set command [lindex [split [string trim $line]] 0]
    if {$command eq "source"} {
      set target [lindex [command_words [string trim $line]] 1]
      if {[file pathtype $target] eq "relative"} {
        lappend pending $target
      }
      continue
    }
    if {$command ni $exception_commands} {
      continue
    }
    set text $line
    while {!([info complete $text] && [string index $text end] ne "\\")} {
      if {$index >= [llength $lines]} {
        census_error "$file:$number: $command is not complete at the end of the file"
      }
      append text \n [lindex $lines $index]
      incr index
    }
    set trailing ""
    if {[regexp {^(.*?);\s*#(.*)$} $text -> text trailing]} {
      set trailing [string trim $trailing]
    }
    set place "$file:$number"
    if {$command in {set_multicycle_path set_clock_groups}} {
      census_error "$place: $command has no count in the census"
    }
    set fields [exception_fields $command [lrange [command_words [string trim $text]] 1 end] $place]
    set reason [string trim [dict get $fields comment] "\{\}\""]
    if {$reason eq ""} {
      set reason [reason_above $lines $number]
    }
    if {$reason eq ""} {
      set reason $trailing
    }
    if {$reason eq "" && [string index [string trim [lindex $lines $index]] 0] eq "#"} {
      set reason [string trim [string range [string trim [lindex $lines $index]] 1 end]]
    }
    if {$reason eq ""} {
      census_error "$place: $command has no reason (no comment above or after it, and no -comment)"
    }
    set points {}
    foreach {option value} [dict get $fields points] {
      lappend points "$option $value"
    }
    dict set parsed [list $key $number] [dict create file $file line $number command $command \
      flags [dict get $fields flags] value [lindex [dict get $fields values] 0] points [join $points " "] \
      reason $reason]
  }
}
puts "Parsed [dict size $parsed] exceptions in [llength $read_files] constraint files for $mode mode"

# Read the final database and the slow corner of every flavour in use
read_db $database
read_slow_libraries {LVT RVT SLVT}

# Record each exception with its place instead of applying it, so that each can be counted alone first
set invocations {}
proc record_exception {command args} {
  set place {}
  for {set level [info frame]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict exists $frame file] && [file normalize [dict get $frame file]] in $::read_files} {
      set place [list [file normalize [dict get $frame file]] [dict get $frame line]]
      break
    }
  }
  if {![dict exists $::parsed $place]} {
    set where [expr {$place eq {} ? "an unknown place" : [join $place :]}]
    census_error "$command ran from $where, where the census parsed no exception"
  }
  foreach recorded $::invocations {
    if {[lindex $recorded 1] eq $place} {
      census_error "the exception at [join $place :] ran more than once"
    }
  }
  lappend ::invocations [list $command $place $args]
}
foreach command $exception_commands {
  rename ::$command ::original_$command
  interp alias {} ::$command {} record_exception $command
}

# Source the mode's constraints rather than read_sdc them, so that every command keeps its file and line
foreach file $sdc_files {
  source $file
}
puts "Recorded [llength $invocations] exceptions that $mode mode applies"

# Open the clock gates that case analysis holds in test, as the constraints check does. OpenSTA passes no clock
# edge through a gate whose test enable is held at 1, which would leave the gated registers unclocked.
set test_enables {}
foreach cell [get_cells -quiet -filter "ref_name =~ ICG*" *] {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq "SE" && [sta::pin_sim_logic_value $pin] eq "1"} {
      lappend test_enables $pin
    }
  }
}
if {[llength $test_enables]} {
  suppress_message STA 1521
  set_case_analysis 0 $test_enables
  puts "Opened [llength $test_enables] clock gates held by their test enable"
}

# A sentinel exception on the same points gives every path that it governs a slack near -10 us, far beyond any
# real path, so the endpoints that it governs are exactly those whose worst path has such a slack. Every endpoint is
# listed and the slack (in seconds) is tested here, because find_timing_paths -slack_max dropped the sentinel
# paths of a minimum delay on a trial.
set sentinel 1e7
set sentinel_slack -1e-6
proc governed_endpoints {side} {
  set pins {}
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
    if {[$path_end slack] < $::sentinel_slack} {
      dict set pins [get_full_name [$path_end pin]] 1
    }
  }
  return [dict keys $pins]
}

# Give the sides that an exception changes: max for setup, min for hold
proc exception_sides {command flags} {
  if {$command eq "set_max_delay"} {
    return max
  } elseif {$command eq "set_min_delay"} {
    return min
  } elseif {"-setup" in $flags && "-hold" ni $flags} {
    return max
  } elseif {"-hold" in $flags && "-setup" ni $flags} {
    return min
  }
  return {max min}
}

# Count each false path alone, with no other exception in place. A false path outranks every other kind, so each
# path that it matches is false whatever else matches it.
set covered [dict create]
foreach invocation $invocations {
  lassign $invocation command place arguments
  if {$command ne "set_false_path"} {
    continue
  }
  set fields [exception_fields $command $arguments [join $place :]]
  set points [dict get $fields points]
  set pins {}
  foreach side [exception_sides $command [dict get $fields flags]] {
    if {$side eq "max"} {
      uplevel #0 [linsert $points 0 original_set_max_delay -$sentinel]
    } else {
      uplevel #0 [linsert $points 0 original_set_min_delay $sentinel]
    }
    set pins [concat $pins [governed_endpoints $side]]
    uplevel #0 [linsert $points 0 unset_path_exceptions -[dict get {max setup min hold} $side]]
  }
  dict set covered $place [lsort -unique $pins]
  puts "[join $place :] false path: [llength [dict get $covered $place]] endpoints"
}
if {[sta::worst_slack_cmd max] < $sentinel_slack || [sta::worst_slack_cmd min] < $sentinel_slack} {
  census_error "a sentinel of a false path stayed in place after its count"
}

# Apply every exception as the constraints give it, in their order
foreach invocation $invocations {
  lassign $invocation command place arguments
  uplevel #0 [linsert $arguments 0 original_$command]
}

# Collect the endpoints that setup timing reaches in the mode
set timed [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1] {
  dict set timed [get_full_name [$path_end pin]] 1
}
set worst_max [sta::worst_slack_cmd max]
set worst_min [sta::worst_slack_cmd min]

# Count each maximum or minimum delay with every other exception in place: it governs only the paths that no false
# path and no more specific delay takes. The sentinel replaces it on the same points, and the original is restored.
foreach invocation $invocations {
  lassign $invocation command place arguments
  if {$command ni {set_max_delay set_min_delay}} {
    continue
  }
  set fields [exception_fields $command $arguments [join $place :]]
  set value [lindex [dict get $fields values] 0]
  set position [lsearch -exact $arguments $value]
  set side [exception_sides $command {}]
  set probe [lreplace $arguments $position $position [expr {$side eq "max" ? -$sentinel : $sentinel}]]
  uplevel #0 [linsert $probe 0 original_$command]
  dict set covered $place [governed_endpoints $side]
  uplevel #0 [linsert $arguments 0 original_$command]
  puts "[join $place :] [string map {set_ {} _ { }} $command] $value: [llength [dict get $covered $place]] endpoints"
}
if {[sta::worst_slack_cmd max] != $worst_max || [sta::worst_slack_cmd min] != $worst_min} {
  census_error "the constraints did not return to their own values after the delay counts"
}

# Write one row per parsed exception, with the count where the mode applies it. Every covered endpoint counts as
# timed, since an endpoint that only false paths reach has no path end.
set union [dict create]
dict for {place pins} $covered {
  foreach pin $pins {
    dict set union $pin 1
    dict set timed $pin 1
  }
}
file mkdir [file dirname $output]
set stream [open $output.tmp w]
set details [open [file rootname $output]_endpoints.txt w]
puts $stream [join [list mode $mode] \t]
puts $stream [join [list timed [dict size $timed]] \t]
puts $stream [join [list covered [dict size $union]] \t]
dict for {place exception} $parsed {
  set count -
  if {[dict exists $covered $place]} {
    set count [llength [dict get $covered $place]]
    foreach pin [lsort [dict get $covered $place]] {
      puts $details [join [list [dict get $exception file]:[dict get $exception line] $pin] \t]
    }
  }
  puts $stream [join [list exception {*}[dict values [dict remove $exception reason]] $count \
    [dict get $exception reason]] \t]
}
puts $stream end
close $details
close $stream
file rename -force $output.tmp $output
puts "Census of $mode mode: [llength $invocations] exceptions, [dict size $union] of [dict size $timed] endpoints"
