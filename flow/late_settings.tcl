# Skyros-MCG flow settings after placement

source flow/flow_settings.tcl

# Scan stitching. The reset synchronizers are not scan flops and stay off the chains with the TAP.
set scan_stitch_flop_pattern {^SDFHx[0-9]_ASAP7_75t_}
set scan_off_chain {u_tap.* u_mbist.bist_mode* u_core_reset.* u_apb_reset.*}
set sync_first_stage {*_sync.first*}
# Spare flops (flow/spares.tcl) stay off the chains, tied and unclocked, until a metal-only change uses one
set scan_spare_pattern spare_*
set scan_port_buffer BUFx4_ASAP7_75t_L
set scan_out_gate AND2x2_ASAP7_75t_L
set scan_mode_pin u_scan_mode_buf.u_cell/Y
set scan_lockup_latch DLLx1_ASAP7_75t_L
set scan_length_spread 5
# Width of the windows along a band in which a clock gate's flops are kept together
set scan_gate_window 20.0
# The stitching script writes the scan chain description into the build; make views copies it to doc/
set scan_description $build/scan_chains.txt

# Read the slow and fast corners of every flavour, with the macros' typical views in both.
# The kit ships two fast SIMPLE RVT libraries, so only the first of each family is read.
proc read_corner_libraries {} {
  global platform_dir
  suppress_message STA 1212
  define_corners slow fast
  foreach {corner process} {slow SS fast FF} {
    foreach vt {LVT RVT SLVT} {
      foreach family {AO INVBUF OA SEQ SIMPLE} {
        read_liberty -corner $corner \
          [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${vt}_${process}_nldm_2*.lib*]] 0]
      }
    }
    foreach macro {fakeregfile_32x46 fakeram_256x64 fakeregfile_128x64} {
      read_liberty -corner $corner $platform_dir/lib/NLDM/$macro.lib
    }
  }
}

# Clock trees. The platform estimates clock wires at 51 ohm/um, where M5 has 19.
set clock_wire_layer M5
# SLVT buffers cut the insertion delay from about 360 to 305 ps at SS, and the on-chip variation with it.
# Clusters of 24 sinks within 30 um keep each leaf's wires short along the strip.
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_buffers {BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_cluster_size 24
set clock_cluster_diameter 30
# Leaves earlier than this quantile of the sinks' arrivals less the window get a trim buffer
set clock_trim_quantile 0.75
set clock_trim_window 10.0
set clock_trim_buffer BUFx4f_ASAP7_75t_SL
# A trim buffer's delay at SS (ps; 21.7 on the closing run's worst path), and how many failing setup paths the
# ECO's useful-skew moves read
set clock_trim_delay 22.0
set skew_paths 200
# Branch nets whose loads span more than this (um, half-perimeter) are split into runs along the strip
set clock_split_span 40.0
set clock_split_buffer BUFx12f_ASAP7_75t_SL
set clock_leaf_strong_buffer BUFx24_ASAP7_75t_SL
# A leaf longer than clock_leaf_gap_span (um, half-perimeter) whose registers lie in two groups with a gap wider
# than clock_leaf_gap (um) between them is cut at the gap, each group with its own leaf buffer. The global router
# keeps only the tree's upper nets on M4 and up and routes the leaves as signals on M2 and M3: a leaf of 24
# registers in two groups 27 um apart, 62 um in all, driven from BUFx24 at 13 ps, reached 118 ps at TT once
# extracted, where the other leaves stayed under 41 ps. Cutting every leaf over 45 um in two halves by count (112
# of them, most behind clock gates) made global routing stop in the timing repair (GRT-0228). Cutting at a gap the
# leaves over 55 um (27) met setup after routing but left three gated leaves of 43 to 57 um at 63 to 72 ps; cutting
# those over 40 um (106) left setup 22.7 ps short after the repair on global routes, so the limit stays at 55 um.
set clock_leaf_gap_span 55.0
set clock_leaf_gap 12.0
# A leaf driver further than this (um) from the centre of its registers moves there; the limit is 15
set clock_leaf_reach 4.0
# The builder names the nets of each tree's last branch level so
set clock_branch_nets clknet_*__leaf_*
set macro_clock_pins {clk wclk rclk}
set hold_margin 12
# Setup margin of the repair after the tree, for the cost of routing. The closing run lost 60 ps from the tree's
# estimate to the first global route (+17.7 to -42.5 ps after the repair there), so the tree's repair keeps more.
set tree_setup_margin 40
# Slew and capacitance margins (%) of the electrical repairs: on the first rebuild the scan_en net to the clock
# gates' test enables passed on estimated wires and reached 0.40 ns against 0.32 ns once extracted; with 25% and the
# scan enable's own tree, a decoder net of ten loads (_37838_) still reached 0.347 ns at SS
set repair_slew_margin 35
set repair_cap_margin 15
# The scan enable's own buffer tree. The resizer's repeaters drove 60 to 90 scan inputs a net, which passed on
# estimated and global-route wires and reached 0.34 to 0.36 ns against 0.32 ns once extracted. Each buffer now
# drives at most this many loads, grouped by place.
set scan_enable_fanout 16
set scan_enable_leaf_buffer BUFx4f_ASAP7_75t_R
set scan_enable_buffer BUFx12f_ASAP7_75t_R

# Repair slew, capacitance and fanout with the test controls released, so that nets used only in test (scan_en,
# scan_mode, bist_mode) are buffered too: under case analysis the resizer skips them. The wrappers' kit cells are
# freed meanwhile, since the resizer stops on a net whose loads it may not touch (RSZ-3006 on scan_en at the clock
# gates' test enables), and kept untouched again for timing repair. The spare cells stay untouched throughout:
# their tie nets are dont_touch too. The controls return to the functional values.
proc repair_electrical {} {
  global repair_slew_margin repair_cap_margin
  set controls [list [get_ports scan_en] [get_pins u_scan_mode_buf.u_cell/Y] [get_pins u_bist_mode_buf.u_cell/Y]]
  unset_case_analysis $controls
  set kept {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch] && ![string match spare_* [$inst getName]]} {
      $inst setDoNotTouch 0
      lappend kept $inst
    }
  }
  repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
  foreach inst $kept {
    $inst setDoNotTouch 1
  }
  set_case_analysis 0 $controls
}

set hold_buffer BUFx2_ASAP7_75t_L
# Delay cells for the hold patches, least delay first, and the hold that the patches after the repair on the
# global routes keep (ps)
set hold_patch_cells {BUFx2_ASAP7_75t_L HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set hold_patch_margin 8.0
set shift_crossing_hold_margin 25.0
# Delay buffers, freed for hold repair only (the platform's *xp* pattern bars them elsewhere)
set hold_delay_cells {HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Repair hold with the delay buffers, which give two to three times a BUFx2's delay for about its area.
# The resizer prunes its buffer list for setup and then leaves them out, so pruning is off meanwhile.
proc repair_hold {} {
  global hold_delay_cells hold_margin
  unset_dont_use $hold_delay_cells
  set_opt_config -disable_buffer_pruning true
  report_buffers -filtered
  repair_timing -hold -hold_margin $hold_margin
  set_opt_config -disable_buffer_pruning false
  set_dont_use $hold_delay_cells
}

# Patch the hold paths below the floor (s), judged with scan_en free, with a delay cell ahead of each endpoint:
# the least delay that lifts the endpoint's hold to the floor and keeps its setup at zero or at its value before,
# where that was less. The resizer's hold repair leaves a few endpoints so (RSZ-0064), and the ECO's clock moves
# need it. The cells are named from the prefix; crossings_only keeps to paths between two clocks. Returns the nets
# whose pins changed.
proc patch_hold {floor prefix {crossings_only 0}} {
  global hold_patch_cells
  set changed {}
  set count 0
  unset_dont_use $hold_patch_cells
  unset_case_analysis [get_ports scan_en]
  for {set round 1} {$round <= 3} {incr round} {
    set pins {}
    foreach path_end [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 \
        -slack_max [expr {$floor * 1e12}]] {
      set pin [$path_end pin]
      if {$crossings_only && [get_name [get_property $path_end startpoint_clock]] eq [get_name [$path_end target_clk]]} {
        continue
      }
      if {![$pin is_top_level_port] && ![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
        lappend pins [get_full_name $pin]
      }
    }
    if {![llength $pins]} {
      break
    }
    foreach name $pins {
      set pin [get_pins $name]
      set setup_before [get_property $pin slack_max]
      set inst [sta::sta_to_db_inst [$pin instance]]
      lassign [$inst getLocation] x y
      set original [[[$inst findITerm [get_name [$pin port]]] getNet] getName]
      if {[$inst isDoNotTouch] || [catch {insert_buffer -buffer_cell [lindex [get_lib_cells */[lindex $hold_patch_cells 0]] 0] \
          -load_pins $pin -buffer_name "${prefix}_$count" -net_name "${prefix}_net_$count" \
          -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]} buffer]} {
        puts "No hold patch at $name"
        continue
      }
      set chosen [lindex $hold_patch_cells 0]
      foreach cell $hold_patch_cells {
        replace_cell $buffer [lindex [get_lib_cells */$cell] 0]
        if {[get_property $pin slack_max] < min(0.0, $setup_before)} {
          break
        }
        set chosen $cell
        if {[get_property $pin slack_min] >= $floor * 1e12} {
          break
        }
      }
      replace_cell $buffer [lindex [get_lib_cells */$chosen] 0]
      lappend changed $original [[[sta::sta_to_db_inst $buffer] findITerm Y] getNet] getName]
      incr count
    }
    puts "Hold patch round $round, $count delay cells, hold [sta::worst_slack_cmd min] s"
  }
  set_case_analysis 0 [get_ports scan_en]
  set_dont_use $hold_patch_cells
  return $changed
}

# Routing
set route_clock_layer_min M4
# Capacity kept back from global routing on each layer. M2 and M3 keep the most, for the cells' pin access:
# the first detailed route of this block, with 0.25 on every layer, left its markers almost all on M2 and M3.
set route_layer_adjustments {M2 0.45 M3 0.35 M4 0.2 M5 0.2 M6 0.15 M7 0.15}
# Fill each threshold flavour with its own filler, since the placer keeps the implant layers apart
set filler_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R
  FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}

# Final views. The fake macros have no layout, so they stream as empty cells.
set gds_allow_empty {fake.*}

# C4 bumps: each rail on a 50 um pitch in two rows across the strip, checkered with the other rail
set bump_pitch 50.0
set bump_pad 16.0
set bump_layer M9
