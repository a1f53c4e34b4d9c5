# Gate-level netlist for the simulations

set database $::env(CHECK_DATABASE)
set netlist $::env(CHECK_NETLIST)
if {![file exists $database]} {
  puts "FAIL: database $database does not exist"
  exit 1
}

puts "Reading $database"
read_db $database
set block [ord::get_db_block]

# Name the nets behind the two test mode buffers for the testbench
set probes [open [file rootname $netlist].svh w]
foreach {macro inst} {SCAN_MODE_NET u_scan_mode_buf.u_cell BIST_MODE_NET u_bist_mode_buf.u_cell} {
  set cell [$block findInst $inst]
  if {$cell eq "NULL"} {
    puts "FAIL: no instance $inst in $database"
    exit 1
  }
  set net [[$cell findITerm Y] getNet]
  if {$net eq "NULL"} {
    puts "FAIL: $inst/Y drives no net"
    exit 1
  }
  set name [$net getName]
  if {[regexp {^[A-Za-z_][A-Za-z0-9_]*$} $name]} {
    puts $probes "`define $macro dut.$name"
  } else {
    puts $probes "`define $macro dut.\\[string map {\\ {}} $name] "
  }
  puts "$inst drives net $name"
}
close $probes

# Leave out the physical-only cells, which have no function
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $netlist
puts "Wrote $netlist"
