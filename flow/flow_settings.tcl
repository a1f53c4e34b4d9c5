# Skyros-MCG flow settings

set build $::env(FLOW_BUILD)
set platform_dir $::env(PLATFORM_DIR)
set_thread_count $::env(FLOW_THREADS)

# Floorplan. The outline was frozen at RTL freeze from 54% utilization in a 4.5:1 die: die 307.638 x 68.580 um.
set utilization_target 0.54
set frozen_core_width 305.478
set frozen_core_height 66.420
set core_margin 1.08
set west_keepout 25.0
set channel_min 12.0
set macro_halo 2.0
set tap_distance 25
set tap_master TAPCELL_ASAP7_75t_L

# Macro row from west to east, by wrapper instance, with each macro's orientation.
# All macro pins sit on the left edge in R0, so MY turns them east and each pair faces across its channel.
set macro_row {
  u_cfg0 MY  u_cfg1 R0
  u_fifo_cpy MY  u_fifo_rel R0
  u_state0 MY  u_state1 R0
  u_state2 MY  u_state3 R0
  u_count0 MY  u_count1 R0
  u_count2 MY  u_count3 R0
}

# Scan. The TAP and the bist_mode flop hold the test setup, so they stay off the chains.
set scan_chain_count 16
set scan_flop_pattern {^DFFHQNx([0-9])_ASAP7_75t_(.*)$}
set scan_excluded {u_tap.* u_mbist.bist_mode*}

# Layers. Signals use M1 to M7, where M1 holds only the cells' own pins, and M8 and M9 carry the grid.
set pin_layer_horizontal M4
set pin_layer_vertical M5
set route_layer_min M2
set route_layer_max M7

# Placement and repair
set place_density 0.62
set place_setup_margin 40
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# SLVT cells join at timing repair only, where a path needs them; the specification allows at most 28% of instances
set slvt_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
set slvt_share_max 28.0

# Read the slow corner of the flavours in use and the macros' typical views
proc read_slow_libraries {{flavours {LVT RVT}}} {
  global platform_dir

  # Silence the warning on the SIMPLE libraries' timing groups from output ports, which are never used
  suppress_message STA 1212
  foreach vt $flavours {
    foreach family {AO INVBUF OA SEQ SIMPLE} {
      read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${vt}_SS_nldm_2*.lib*]
    }
  }
  foreach macro {fakeregfile_32x46 fakeram_256x64 fakeregfile_128x64} {
    read_liberty $platform_dir/lib/NLDM/$macro.lib
  }
}

# Give the scan twin of a flop that goes on a chain, or nothing
proc scan_master {inst} {
  global scan_flop_pattern scan_excluded
  if {![regexp $scan_flop_pattern [[$inst getMaster] getName] -> drive flavour]} {
    return ""
  }
  foreach pattern $scan_excluded {
    if {[string match $pattern [$inst getName]]} {
      return ""
    }
  }
  return [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
}

# Find the macro inside a wrapper instance
proc find_macro {wrapper} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "*${wrapper}.u_macro" [$inst getName]]} {
      return $inst
    }
  }
  error "no macro inside $wrapper"
}

# Memory clock gates. The state banks' read gates take a registered superset of their enables, every other
# memory gate the exact enable.
set registered_gate_pattern {*u_state[0-3].u_read_gate.u_cell}

# Write the memory clock gates' table: macro pin, enable kind, the enable's setup slack at SS at the gate (ps),
# and the slew at the macro pin (ps)
proc report_memory_gates {file} {
  global registered_gate_pattern
  set out [open $file w]
  puts $out [format "%-30s %-10s %9s %8s  %s" pin kind slack slew gate]
  set exact 0
  set registered 0
  set worst ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICGx5_* [[$inst getMaster] getName]]} {
      continue
    }
    set name [$inst getName]
    set pin ""
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
    if {[string match $registered_gate_pattern $name]} {
      set kind registered
      incr registered
    } else {
      set kind exact
      incr exact
    }
    set slack [get_property [get_pins $name/ENA] slack_max]
    set slew [get_property [get_pins $pin] slew_max]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    regsub {\.u_macro/} $pin { } label
    puts $out [format "%-30s %-10s %9.1f %8.1f  %s" $label $kind $slack $slew $name]
  }
  puts $out [format "%d exact, %d registered, worst enable slack %.1f ps" $exact $registered $worst]
  close $out
  puts "Memory clock gates: $exact exact, $registered registered, worst enable slack [format %.1f $worst] ps ($file)"
}
