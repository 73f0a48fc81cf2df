# Top clock tree: the clk_core trunk, equal branches to the four lanes, the
# tree of the banks and queue logic delayed to the lane flops, and repair
#
# The plan (architecture, top floorplan): clk_core enters on the west edge and
# runs as a hand-placed trunk with a buffer about every 500 um to a tap under
# the lanes at the die centre. Equal branches reach the four lane clock pins,
# and another branch feeds the banks and the queue logic through a tree that
# is built here and delayed until it arrives with the lane flops, that is, at
# the lane pin arrival plus the latency that the routed lane publishes.
set stage_input 3_place.odb
source flow/scripts/load.tcl
source flow/scripts/port_registers.tcl
source flow/scripts/clock_report.tcl
source flow/scripts/rebuffer_chains.tcl
source flow/scripts/clock_trunk.tcl
source flow/scripts/clock_sinks.tcl
source flow/scripts/clock_fanout.tcl
source flow/scripts/clock_balance.tcl
source flow/scripts/clock_leaves.tcl

# Published lane latency, written with the lane's timing views
set figures_file $::env(FLOW_LANE)/views/hcu_lane_latency.txt
if {![file exists $figures_file]} {
  error "no published lane latency: $figures_file is missing"
}
set figures_channel [open $figures_file]
set figures [read $figures_channel]
close $figures_channel
if {![regexp {clk_core\s+slow\s+published latency\s+([0-9.]+) ns} $figures -> lane_latency]} {
  error "no published lane clk_core latency in $figures_file"
}
if {![regexp {clk_ring\s+slow\s+published latency\s+([0-9.]+) ns} $figures -> lane_ring_latency]} {
  error "no published lane clk_ring latency in $figures_file"
}
puts "lane latency, slow corner: clk_core $lane_latency ns, clk_ring $lane_ring_latency ns"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_cell sg13g2_buf_16
set trunk_step 500.0
set ::trunk_buffers {}

# Bank read data
# A bank's data outputs may drive 64 fF, and the wire to the queue logic
# loaded them with up to 88.5 fF (run top_backend). Each output's first load
# is a buffer beside its pin, in the bank channel that the pins face, and the
# stub between them is kept from repair.
set bank_stubs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram} continue
  set box [$inst getBBox]
  set bank_centre_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {![string match A_DOUT* $pin_name] || [$iterm getNet] eq "NULL"} continue
    lassign [iterm_centre $iterm] x y
    set offset [expr {$y < $bank_centre_y ? -4.0 : 4.0}]
    set stem "[$inst getName]_[string map {[ _ ] {}} $pin_name]"
    set stem [string map {/ _} $stem]
    set net_name [[$iterm getNet] getName]
    insert_buffer -buffer_cell sg13g2_buf_4 -net $net_name -location [list $x [expr {$y + $offset}]] \
      -buffer_name ${stem}_read -net_name ${stem}_read
    lappend bank_stubs $net_name
  }
}
detailed_placement
set_dont_touch [get_nets $bank_stubs]
puts "bank read data: [llength $bank_stubs] outputs buffered at their pins"

# Sinks
set port [$block findBTerm clk_core]
set clock_net [$port getNet]
set lane_pins {}
set top_sinks {}
set bank_sinks {}
foreach iterm [$clock_net getITerms] {
  set master_name [[[$iterm getInst] getMaster] getName]
  if {$master_name eq "hcu_lane"} {
    lappend lane_pins $iterm
  } elseif {$master_name eq $sram} {
    lappend bank_sinks $iterm
  } else {
    lappend top_sinks $iterm
  }
}
if {[llength $bank_sinks] != 16} {
  error "clk_core reaches [llength $bank_sinks] bank clock pins, not 16"
}
if {[llength $lane_pins] != 4} {
  error "clk_core reaches [llength $lane_pins] lane clock pins, not 4"
}
set lane_pins [lsort -command {apply {{a b} {
  expr {[lindex [iterm_centre $a] 0] < [lindex [iterm_centre $b] 0] ? -1 : 1}
}}} $lane_pins]
foreach iterm [concat $lane_pins $top_sinks $bank_sinks] {
  $iterm disconnect
}

# Trunk
# From a buffer beside the port to the tap, which sits under the lane pins
# midway between the two inner lanes, below the lanes' halo.
set port_box [$port getBBox]
set port_x [expr {[$port_box xMax] / double($dbu)}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
set pin_xy {}
foreach iterm $lane_pins {
  lappend pin_xy [iterm_centre $iterm]
}
set pin_y [lindex $pin_xy 0 1]
set tap_x [expr {([lindex $pin_xy 1 0] + [lindex $pin_xy 2 0]) / 2.0}]
set tap_y [expr {$pin_y - 24.0}]
set core_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set net [trunk_buffer clk_core_trunk_0 $trunk_cell [expr {$core_x + 8.0}] $port_y $clock_net]
set tap_net [trunk_line clk_core_trunk $trunk_cell [expr {$core_x + 8.0}] $port_y $tap_x $tap_y $trunk_step $net]

# Lane branches
# The tap splits west and east to a point midway between each pair of lane
# pins, and each of those splits to its two lanes, with a last buffer under
# each lane pin. The pins stand at equal distances from their split points,
# so the four branches are equal by construction.
proc lane_branches {clock cell step tap_x y pin_xy pins tap_net} {
  foreach {side first second} {west 0 1 east 2 3} {
    set split_x [expr {([lindex $pin_xy $first 0] + [lindex $pin_xy $second 0]) / 2.0}]
    set split_net [trunk_line ${clock}_${side} $cell $tap_x $y $split_x $y $step $tap_net]
    foreach index [list $first $second] {
      set lane_net [trunk_line ${clock}_lane$index $cell $split_x $y [lindex $pin_xy $index 0] $y \
        [expr {$step * 0.75}] $split_net]
      [lindex $pins $index] connect $lane_net
    }
  }
}
lane_branches clk_core $trunk_cell $trunk_step $tap_x $tap_y $pin_xy $lane_pins $tap_net

# Branches of the queue logic and of the banks
# Both hang below one top buffer, each from a buffer of its own, so that each
# can be delayed on its own to the lane flops' arrival. On one shared tree
# the banks' clock pins came 0.2 to 0.7 ns before the registers and the lane
# flops, the flat skew miss of run top_backend.
set top_net [trunk_buffer clk_core_top $trunk_cell $tap_x [expr {$tap_y - 12.0}] $tap_net]
set register_net [trunk_buffer clk_core_registers $trunk_cell $tap_x [expr {$tap_y - 36.0}] $top_net]

# Branch of the bank channel
# The walk and write buffer sit in the bank channel and the rest of the queue
# in the band above the upper bank row. On one tree the builder joined the
# two by nets across the bank row, which global routing took 0.5 pF long
# around the banks, and the band's west leaves arrived 1.8 ns late. The
# channel's registers hang on a branch of their own, fed straight down the
# gap between the middle banks at the die centre.
set upper_row_bottom 1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram && [$inst getOrient] ne "MX"} {
    set upper_row_bottom [expr {min($upper_row_bottom, [[$inst getBBox] yMin] / double($dbu))}]
  }
}
set channel_sinks {}
foreach iterm $top_sinks {
  if {[lindex [iterm_centre $iterm] 1] < $upper_row_bottom} {
    lappend channel_sinks $iterm
  } else {
    $iterm connect $register_net
  }
}
set channel_y 0.0
foreach iterm $channel_sinks {
  set channel_y [expr {$channel_y + [lindex [iterm_centre $iterm] 1] / [llength $channel_sinks]}]
}
set channel_net [trunk_buffer clk_core_channel $trunk_cell $tap_x $channel_y $top_net]
foreach iterm $channel_sinks {
  $iterm connect $channel_net
}
puts [format "clk_core: %d channel sinks on their own branch at y %.1f um" [llength $channel_sinks] $channel_y]
set bank_x 0.0
set bank_y 0.0
foreach iterm $bank_sinks {
  lassign [iterm_centre $iterm] x y
  set bank_x [expr {$bank_x + $x / [llength $bank_sinks]}]
  set bank_y [expr {$bank_y + $y / [llength $bank_sinks]}]
}
set bank_line [trunk_line clk_core_bank_line $trunk_cell $tap_x [expr {$tap_y - 12.0}] $bank_x [expr {$bank_y + 24.0}] \
  $trunk_step $top_net]
set bank_net [trunk_buffer clk_core_banks $trunk_cell $bank_x $bank_y $bank_line]
foreach iterm $bank_sinks {
  $iterm connect $bank_net
}

# Branch of the port registers
# The issue stream's port registers landed on the latest leaves of the
# register tree, 0.68 ns after the top registers' mean against the 0.5 ns
# that sign-off allows with macros. They hang on a branch of their own, at
# their centre, which is delayed to the lane flops like the others.
set port_names [dict create]
foreach inst [port_registers] {
  dict set port_names [$inst getName] 1
}
set port_sinks {}
foreach iterm [concat [$register_net getITerms] [$channel_net getITerms]] {
  if {[$iterm isInputSignal] && [dict exists $port_names [[$iterm getInst] getName]]} {
    lappend port_sinks $iterm
  }
}
set port_x 0.0
set port_y 0.0
foreach iterm $port_sinks {
  lassign [iterm_centre $iterm] x y
  set port_x [expr {$port_x + $x / [llength $port_sinks]}]
  set port_y [expr {$port_y + $y / [llength $port_sinks]}]
}
set port_line [trunk_line clk_core_port_line $trunk_cell $tap_x [expr {$tap_y - 12.0}] $port_x $port_y \
  $trunk_step $top_net]
set port_net [trunk_buffer clk_core_ports $trunk_cell $port_x [expr {$port_y - 6.0}] $port_line]
foreach iterm $port_sinks {
  $iterm disconnect
  $iterm connect $port_net
}
if {![llength $port_sinks]} {
  error "no clk_core port registers on the register and channel branches"
}
puts "clk_core: [llength $port_sinks] port registers on their own branch"
puts "clk_core trunk and lane branches: [llength $::trunk_buffers] buffers"

# clk_ring trunk
# The builder's own ring tree reached the four lane pins 0.165 ns apart and
# the top's ring registers 0.70 ns after the lanes' (flat timing, run
# top_signoff). clk_ring now takes the same form as clk_core: a trunk from the
# west port along the lane row, 6 um below the clk_core trunk, to a tap
# midway between the inner lanes' ring clock pins, equal branches to the
# four pins, and a branch of the top's ring registers, which is delayed
# after the tree is built until it arrives with the lanes' ring registers.
set ring_port [$block findBTerm clk_ring]
set ring_net [$ring_port getNet]
set ring_lane_pins {}
set ring_sinks {}
foreach iterm [$ring_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] eq "hcu_lane"} {
    lappend ring_lane_pins $iterm
  } else {
    lappend ring_sinks $iterm
  }
}
if {[llength $ring_lane_pins] != 4} {
  error "clk_ring reaches [llength $ring_lane_pins] lane clock pins, not 4"
}
set ring_lane_pins [lsort -command {apply {{a b} {
  expr {[lindex [iterm_centre $a] 0] < [lindex [iterm_centre $b] 0] ? -1 : 1}
}}} $ring_lane_pins]
foreach iterm [concat $ring_lane_pins $ring_sinks] {
  $iterm disconnect
}
set ring_box [$ring_port getBBox]
set ring_port_y [expr {([$ring_box yMin] + [$ring_box yMax]) / 2.0 / $dbu}]
set ring_xy [lmap iterm $ring_lane_pins {iterm_centre $iterm}]
set ring_tap_x [expr {([lindex $ring_xy 1 0] + [lindex $ring_xy 2 0]) / 2.0}]
set ring_y [expr {$pin_y - 30.0}]
set net [trunk_buffer clk_ring_trunk_0 $trunk_cell [expr {$core_x + 8.0}] $ring_port_y $ring_net]
set ring_tap_net [trunk_line clk_ring_trunk $trunk_cell [expr {$core_x + 8.0}] $ring_port_y $ring_tap_x $ring_y \
  $trunk_step $net]
lane_branches clk_ring $trunk_cell $trunk_step $ring_tap_x $ring_y $ring_xy $ring_lane_pins $ring_tap_net
set ring_x 0.0
set ring_sink_y 0.0
foreach iterm $ring_sinks {
  lassign [iterm_centre $iterm] x y
  set ring_x [expr {$ring_x + $x / [llength $ring_sinks]}]
  set ring_sink_y [expr {$ring_sink_y + $y / [llength $ring_sinks]}]
}
set ring_top_net [trunk_buffer clk_ring_top $trunk_cell $ring_tap_x [expr {$ring_y - 12.0}] $ring_tap_net]
set ring_line [trunk_line clk_ring_register_line $trunk_cell $ring_tap_x [expr {$ring_y - 12.0}] $ring_x \
  $ring_sink_y $trunk_step $ring_top_net]
set ring_register_net [trunk_buffer clk_ring_registers $trunk_cell $ring_x $ring_sink_y $ring_line]
foreach iterm $ring_sinks {
  $iterm connect $ring_register_net
}
puts [format "clk_ring: %d top sinks on their own branch, centre %.1f %.1f um" [llength $ring_sinks] $ring_x $ring_sink_y]

detailed_placement
fix_trunk_buffers
puts "clk_core and clk_ring trunks and branches: [llength $::trunk_buffers] buffers"

# Tree
# Built below the top branches of both clocks and below every clock gate.
set branch_nets [list $register_net $channel_net $bank_net $port_net $ring_register_net]
set gated_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  lappend gated_nets [[$inst findITerm GCLK] getNet]
}
# The tree builder balances its macro and register trees, and the branches
# behind the clock gates, only for a clock that is defined at the root it
# builds from; at the port, it found no paths ("No paths found" for every
# sink). For the build, each clock is defined at its top branch; the SDC
# read after the tree defines both at their ports again.
create_clock -name clk_core -period 10.0 [get_pins clk_core_top/X]
create_clock -name clk_ring -period 40.0 [get_pins clk_ring_top/X]

# Two ways to the tree below the branches, as in the lane (flow/cts.tcl),
# chosen by clock_leaves in the configuration (FLOW_CLOCK_LEAVES overrides
# it, for trial trees): "builder", release 1.0's tree, whose builder
# clusters the sinks itself, and "grouped", full leaves by grouping
# (flow/scripts/clock_leaves.tcl) under levels that the builder builds.
if {[info exists ::env(FLOW_CLOCK_LEAVES)]} {
  set clock_leaves $::env(FLOW_CLOCK_LEAVES)
}
puts "clock leaves: $clock_leaves"
if {$clock_leaves eq "builder"} {
  set tree_nets [lmap net [concat $branch_nets $gated_nets] {$net getName}]
  set buffer_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_16}
  set sink_buffer {}
} elseif {$clock_leaves eq "grouped"} {
  # Leaves: sg13g2_buf_4 on the register branches and gated nets, and
  # sg13g2_buf_16 of equal size on the port-register branch, whose window
  # is the narrow one.
  if {$gate_moves} {
    puts "clock gates moved to their registers: [centre_clock_gates]"
    detailed_placement
  }
  set leaf_masters [dict create]
  set register_nets {}
  foreach net [concat $branch_nets $gated_nets] {
    if {[llength [register_clock_points $net]] < 2} continue
    lappend register_nets $net
    dict set leaf_masters [$net getName] [expr {$net eq $port_net ? $port_leaf_cell : $leaf_cell}]
  }
  set leaf_nets [group_clock_leaves $register_nets $leaf_masters 8 $leaf_wide_span $leaf_wide_cell]
  puts "clock leaves: [llength $leaf_nets] leaves"
  detailed_placement

  # The builder builds the branch nets and the gated nets of more than
  # gated_tree_loads loads; each smaller gated net gets a single
  # gated_root_cell beside its gate, so that the gate drives one buffer.
  set tree_nets [lmap net $branch_nets {$net getName}]
  foreach net $gated_nets {
    set loads [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
    if {$loads > $gated_tree_loads} {
      lappend tree_nets [$net getName]
    } elseif {$loads > 1 && $gated_root_cell ne ""} {
      buffer_gated_net $net $gated_root_cell 8
    }
  }
  detailed_placement
  set buffer_list $tree_cells
  set sink_buffer [list -sink_clustering_buffer $tree_sink_cell]
} else {
  error "clock_leaves is $clock_leaves, not builder or grouped"
}
puts "clock tree nets: [llength $tree_nets]"

# The trunk nets are not listed, so they keep the buffers placed above. The
# builder splits the list at spaces, so the names go as one string, not as a
# Tcl list, which would escape their brackets again. A net that already
# holds a cell of the builder's list is skipped (CTS-0105), so the grouped
# leaves are netlist cells, which the builder takes as sinks.
set_dont_use $dont_use_cells
clock_tree_synthesis \
  -clk_nets [join $tree_nets " "] \
  -buf_list $buffer_list \
  -root_buf sg13g2_buf_16 \
  {*}$sink_buffer \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 100 \
  -distance_between_buffers 150 \
  -repair_clock_nets \
  -apply_ndr none
buffer_inner_sinks sg13g2_buf_4
split_clock_fanout 8
detailed_placement

set ::clock_tree_built 1
read_sdc constraints/$level.sdc
estimate_parasitics -placement

# Arrivals at the slow corner, in ns
proc lane_flop_arrival {lane_pins lane_latency} {
  set total 0.0
  foreach iterm $lane_pins {
    set total [expr {$total + [pin_arrival [[$iterm getInst] getName]/clk_core]}]
  }
  return [expr {$total / [llength $lane_pins] + $lane_latency}]
}
# Mean arrival of the top's registers, of all or of those in the band or
# the channel
proc top_flop_arrival {{side all}} {
  global upper_row_bottom
  set pins [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk_core]
  set total 0.0
  set count 0
  dict for {pin corners} $pins {
    if {$side ne "all"} {
      lassign [iterm_centre [sta::sta_to_db_pin $pin]] x y
      if {($side eq "channel") != ($y < $upper_row_bottom)} continue
    }
    set total [expr {$total + [dict get $corners slow]}]
    incr count
  }
  return [expr {$total / $count * 1e9}]
}
proc band_arrival {} {
  return [top_flop_arrival band]
}
proc channel_arrival {} {
  return [top_flop_arrival channel]
}

proc bank_arrival {} {
  global block sram
  set total 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram} {
      set total [expr {$total + [pin_arrival [$inst getName]/A_CLK]}]
      incr count
    }
  }
  return [expr {$total / $count}]
}

# The leaves are balanced to the latest one, not to the upper quartile as in
# the lane: the register tree spans the band and the bank channel, and its
# leaves at the band's west end came 0.25 ns after the rest, which left a
# top skew of 0.56 ns against the 0.6 ns across both levels.
if {[info exists ::env(FLOW_BALANCE_MODE)]} {
  set balance_mode $::env(FLOW_BALANCE_MODE)
}
set balance_cells [balance_$balance_mode 0.10 4 1.0]
# The delay cells take their names from the leaves, and some leaves of the
# top carry an escaped hierarchy divider and brackets, which the SPEF reader
# refused once written back (STA-1670 on a name with an escaped underscore).
# Such names are made plain.
foreach object [concat [[ord::get_db_block] getInsts] [[ord::get_db_block] getNets]] {
  set name [$object getName]
  if {[string match *_balance* $name] && [regexp {[^A-Za-z0-9_]} $name]} {
    regsub -all {[^A-Za-z0-9_]} $name _ plain
    $object rename $plain
  }
}
detailed_placement
puts "leaf balance: $balance_cells delay cells"

# Delay of the register and bank branches
# Delay cells go in one at a time between a branch buffer and its tree. Each
# new cell tries every size, by swapping its master in place, and keeps the
# one that leaves the smallest gap between the branch's mean arrival and the
# lane flops'. Cells go in until the gap is under half the smallest step.
proc delay_branch {branch measure target location} {
  global block
  set delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_4}
  set count 0
  while {1} {
    set gap [expr {$target - [$measure]}]
    puts [format "%s: branch %.3f ns, lane flops %.3f ns, gap %.3f ns" $branch [expr {$target - $gap}] $target $gap]
    if {$gap < 0.05 || $count >= 24} break
    set name ${branch}_delay_$count
    set delayed_net [[[$block findInst $branch] findITerm X] getNet]
    # insert_buffer appends a number to the names that it is given.
    set inst [sta::sta_to_db_inst [insert_buffer -buffer_cell [lindex $delay_cells 0] -net [$delayed_net getName] \
      -location $location -buffer_name $name -net_name ${name}_out]]
    set best {}
    foreach cell $delay_cells {
      $inst swapMaster [[ord::get_db] findMaster $cell]
      estimate_parasitics -placement
      set after [expr {abs($target - [$measure])}]
      if {![llength $best] || $after < [lindex $best 1]} {
        set best [list $cell $after]
      }
    }
    # A cell that leaves a larger gap than none, the last one overshooting,
    # is taken out again.
    if {[lindex $best 1] >= abs($gap)} {
      set output_net [[$inst findITerm X] getNet]
      set input_net [[$inst findITerm A] getNet]
      foreach iterm [$output_net getITerms] {
        if {[$iterm getInst] ne $inst} {
          $iterm disconnect
          $iterm connect $input_net
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output_net
      estimate_parasitics -placement
      puts [format "%s: last delay cell removed, gap %.3f ns" $branch $gap]
      break
    }
    $inst swapMaster [[ord::get_db] findMaster [lindex $best 0]]
    estimate_parasitics -placement
    incr count
  }
  return $count
}
set target [lane_flop_arrival $lane_pins $lane_latency]
set count [delay_branch clk_core_registers band_arrival $target [list $tap_x [expr {$tap_y - 48.0}]]]
set channel_count [delay_branch clk_core_channel channel_arrival $target [list $tap_x [expr {$channel_y + 12.0}]]]
set bank_count [delay_branch clk_core_banks bank_arrival $target [list $bank_x [expr {$bank_y + 12.0}]]]
proc port_arrival {} {
  global port_sinks
  set total 0.0
  foreach iterm $port_sinks {
    set total [expr {$total + [pin_arrival "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]}]
  }
  return [expr {$total / [llength $port_sinks]}]
}
set port_count [delay_branch clk_core_ports port_arrival $target [list $port_x [expr {$port_y - 18.0}]]]

# The top's ring registers, to the lanes' ring registers
proc ring_lane_arrival {} {
  global ring_lane_pins lane_ring_latency
  set total 0.0
  foreach iterm $ring_lane_pins {
    set total [expr {$total + [pin_arrival [[$iterm getInst] getName]/clk_ring clk_ring]}]
  }
  return [expr {$total / [llength $ring_lane_pins] + $lane_ring_latency}]
}
proc ring_arrival {} {
  set pins [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk_ring]
  set total 0.0
  dict for {pin corners} $pins {
    set total [expr {$total + [dict get $corners slow]}]
  }
  return [expr {$total / [dict size $pins] * 1e9}]
}
set ring_count [delay_branch clk_ring_registers ring_arrival [ring_lane_arrival] \
  [list $ring_x [expr {$ring_sink_y + 12.0}]]]
detailed_placement
puts "delay cells: register branch $count, channel branch $channel_count, bank branch $bank_count,\
  port branch $port_count, ring branch $ring_count"

# Setup repair
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0.05
if {[remove_rebuffer_chains]} {
  repair_design
  repair_timing -setup -setup_margin 0.05 -skip_buffering
}
detailed_placement

# Hold repair
# The lane-to-queue and bank paths are repaired here, on the top side, where
# there is room. Scan shift paths get hold repair too.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
repair_timing -hold -hold_margin 0.05
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Reports
estimate_parasitics -placement
report_design_area
report_worst_slack -max > $out/reports/4_cts_slack.txt
report_tns -max >> $out/reports/4_cts_slack.txt
report_worst_slack -min >> $out/reports/4_cts_slack.txt
report_tns -min >> $out/reports/4_cts_slack.txt
set report [open $out/reports/4_cts_clock.txt w]
puts $report [clock_report slow [port_registers]]
puts $report [clock_report fast [port_registers]]
set arrivals {}
foreach iterm $lane_pins {
  lappend arrivals [pin_arrival [[$iterm getInst] getName]/clk_core]
}
puts $report [format "clk_core  slow  lane pins %s ns, spread %.3f ns" [join [lmap time $arrivals {format %.3f $time}] " "] \
  [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
puts $report [format "clk_core  slow  lane flops %.3f ns (pins plus %.3f ns), top flops %.3f ns, band %.3f ns, %d delay cells, channel %.3f ns, %d delay cells, banks %.3f ns, %d delay cells" \
  [lane_flop_arrival $lane_pins $lane_latency] $lane_latency [top_flop_arrival] [band_arrival] $count \
  [channel_arrival] $channel_count [bank_arrival] $bank_count]
set arrivals [lmap iterm $ring_lane_pins {pin_arrival [[$iterm getInst] getName]/clk_ring clk_ring}]
puts $report [format "clk_ring  slow  lane pins %s ns, spread %.3f ns" [join [lmap time $arrivals {format %.3f $time}] " "] \
  [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
puts $report [format "clk_ring  slow  lane flops %.3f ns (pins plus %.3f ns), top flops %.3f ns, %d delay cells" \
  [ring_lane_arrival] $lane_ring_latency [ring_arrival] $ring_count]
set bank_arrivals {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram} {
    lappend bank_arrivals [pin_arrival [$inst getName]/A_CLK]
  }
}
puts $report "clk_core  slow  leaf balance: $balance_cells delay cells"
puts $report [format "clk_core  slow  banks from %.3f to %.3f ns" [tcl::mathfunc::min {*}$bank_arrivals] \
  [tcl::mathfunc::max {*}$bank_arrivals]]
puts $report [hold_buffer_share]
close $report
puts [exec cat $out/reports/4_cts_slack.txt $out/reports/4_cts_clock.txt]
report_checks -path_delay max -scenes slow -group_path_count 5 -format full > $out/reports/4_cts_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full > $out/reports/4_cts_hold_paths.txt

write_db $out/4_cts.odb
