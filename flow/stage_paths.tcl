# Skyros-MCG worst path of each pipeline stage

source flow/flow_settings.tcl
read_db $build/5_place.odb
read_slow_libraries {LVT RVT SLVT}
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# Endpoints that close each stage, by register name
set stages {
  DS {u_intake.rd_* u_meter.u_state*.u_macro u_config.u_cfg*.u_macro u_counters.u_count*.u_macro}
  P1 {u_meter.p2_* u_account.p2_*}
  P2 {u_meter.p3_* u_account.p3_*}
  P3 {u_meter.up_* u_account.up_*}
  UP {u_meter.writeback_* u_account.pool_occupancy* u_account.ac_*}
}

set report [open $build/5_place_stages.txt w]
foreach {stage patterns} $stages {
  set pins {}
  foreach pattern $patterns {
    foreach inst [get_cells -quiet $pattern] {
      foreach pin [get_pins -quiet -of_objects $inst -filter "direction == input"] {
        if {[lsearch -exact {CLK clk rclk wclk} [get_property $pin lib_pin_name]] >= 0} {
          continue
        }
        lappend pins $pin
      }
    }
  }
  if {[llength $pins] == 0} {
    error "stage $stage matches no endpoint"
  }

  # Report the worst path into the stage's endpoints
  set path [lindex [find_timing_paths -path_delay max -to $pins -group_path_count 1] 0]
  set slack [format %.1f [get_property $path slack]]
  puts "$stage: [llength $pins] endpoints, worst slack $slack ps"
  puts $report "=== $stage: [llength $pins] endpoints, worst slack $slack ps"
  close $report
  report_checks -path_delay max -to $pins -format full -fields {fanout cap} -digits 1 >> $build/5_place_stages.txt
  set report [open $build/5_place_stages.txt a]
}
close $report
