# Lane port registers and development views from one level's database
set stage_input $::env(FLAT_INPUT)
set views $::env(FLAT_VIEWS)
source flow/scripts/load.tcl
file mkdir $views

# Port registers
# They are named by the specification's rule, the first and last flops on
# each path from or to a lane port, on the lane's database
# (scripts/flat_timing/port_registers.tcl).
if {$level eq "hcu_lane"} {
  source scripts/flat_timing/port_registers.tcl
  set registers [lsort [lmap inst [spec_port_registers] {$inst getName}]]
  if {![llength $registers]} {
    error "no port registers found in $out/$stage_input"
  }
  set names [open $views/port_registers.txt w]
  puts $names "# Port registers of $out/$stage_input, by scripts/flat_timing/port_registers.tcl"
  puts $names [join $registers \n]
  close $names
  puts "[llength $registers] port registers"
}

# Development views
# Before a level has its final files, a development run times its netlist
# with placement estimates. The estimate leaves out ideal clock nets, so the
# clocks are propagated first.
if {[info exists ::env(FLAT_ESTIMATE)]} {
  write_verilog -remove_cells {sg13g2_fill_*} $views/$level.v
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement -spef_file $views/$level.spef
}
