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

# Published lane latency, written with the lane's timing views
set figures_file $::env(FLOW_LANE)/views/hcu_lane_latency.txt
if {![file exists $figures_file]} {
  error "no published lane latency: $figures_file is missing"
}
set figures_channel [open $figures_file]
set figures [read $figures_channel]
close $figures_channel
if {![regexp {clk_core\s+slow\s+published latency\s+([0-9.]+) ns} $figures -> lane_latency]} {
  error "no published lane latency in $figures_file"
}
puts "lane clk_core latency, slow corner: $lane_latency ns"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_cell sg13g2_buf_16
set trunk_step 500.0
set ::trunk_buffers {}

# Sinks
set port [$block findBTerm clk_core]
set clock_net [$port getNet]
set lane_pins {}
set top_sinks {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] eq "hcu_lane"} {
    lappend lane_pins $iterm
  } else {
    lappend top_sinks $iterm
  }
}
if {[llength $lane_pins] != 4} {
  error "clk_core reaches [llength $lane_pins] lane clock pins, not 4"
}
set lane_pins [lsort -command {apply {{a b} {
  expr {[lindex [iterm_centre $a] 0] < [lindex [iterm_centre $b] 0] ? -1 : 1}
}}} $lane_pins]
foreach iterm [concat $lane_pins $top_sinks] {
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
foreach {side first second} {west 0 1 east 2 3} {
  set split_x [expr {([lindex $pin_xy $first 0] + [lindex $pin_xy $second 0]) / 2.0}]
  set split_net [trunk_line clk_core_${side} $trunk_cell $tap_x $tap_y $split_x $tap_y $trunk_step $tap_net]
  foreach index [list $first $second] {
    set lane_net [trunk_line clk_core_lane$index $trunk_cell $split_x $tap_y [lindex $pin_xy $index 0] $tap_y \
      [expr {$trunk_step * 0.75}] $split_net]
    [lindex $lane_pins $index] connect $lane_net
  }
}

# Branch of the banks and queue logic
set top_net [trunk_buffer clk_core_top $trunk_cell $tap_x [expr {$tap_y - 12.0}] $tap_net]
foreach iterm $top_sinks {
  $iterm connect $top_net
}
detailed_placement
fix_trunk_buffers
puts "clk_core trunk and lane branches: [llength $::trunk_buffers] buffers"

# Tree
# Built below the top branch, below every clock gate on it, and on clk_ring,
# whose lane pins take the tree builder's macro branch. The trunk nets are
# not listed, so they keep the buffers placed above. The builder splits the
# list at spaces, so the names go as one string, not as a Tcl list, which
# would escape their brackets again.
set tree_nets [list [$top_net getName] clk_ring]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
}
# The tree builder balances its macro and register trees, and the branches
# behind the clock gates, only for a clock that is defined at the root it
# builds from; at the port, it found no paths ("No paths found" for every
# sink). For the build, clk_core is defined at the top branch; the SDC read
# after the tree defines it at the port again.
create_clock -name clk_core -period 10.0 [get_pins clk_core_top/X]
set_dont_use $dont_use_cells
clock_tree_synthesis \
  -clk_nets [join $tree_nets " "] \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_16} \
  -root_buf sg13g2_buf_16 \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 100 \
  -distance_between_buffers 150 \
  -repair_clock_nets \
  -apply_ndr none
detailed_placement

set ::clock_tree_built 1
read_sdc constraints/$level.sdc
estimate_parasitics -placement

# Arrivals at the slow corner, in ns
proc pin_arrival {pin_name} {
  sta::worst_slack_cmd max
  set pin [get_pins $pin_name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [expr {[dict get $times clk_core slow] * 1e9}]
}
proc lane_flop_arrival {lane_pins lane_latency} {
  set total 0.0
  foreach iterm $lane_pins {
    set total [expr {$total + [pin_arrival [[$iterm getInst] getName]/clk_core]}]
  }
  return [expr {$total / [llength $lane_pins] + $lane_latency}]
}
proc top_flop_arrival {} {
  set pins [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk_core]
  set total 0.0
  dict for {pin corners} $pins {
    set total [expr {$total + [dict get $corners slow]}]
  }
  return [expr {$total / [dict size $pins] * 1e9}]
}

# Delay of the top branch
# Delay cells go in one at a time between the branch buffer and the tree.
# Each new cell tries every size, by swapping its master in place, and keeps
# the one that leaves the smallest gap between the top flops' mean arrival and
# the lane flops'. Cells go in until the gap is under half the smallest step.
set delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_4}
set target [lane_flop_arrival $lane_pins $lane_latency]
set count 0
while {1} {
  set gap [expr {$target - [top_flop_arrival]}]
  puts [format "top flops %.3f ns, lane flops %.3f ns, gap %.3f ns" [expr {$target - $gap}] $target $gap]
  if {$gap < 0.05 || $count >= 24} break
  set name clk_core_delay_$count
  set delayed_net [[[$block findInst clk_core_top] findITerm X] getNet]
  # insert_buffer appends a number to the names that it is given.
  set inst [sta::sta_to_db_inst [insert_buffer -buffer_cell [lindex $delay_cells 0] -net [$delayed_net getName] \
    -location [list $tap_x [expr {$tap_y - 24.0}]] -buffer_name $name -net_name ${name}_out]]
  set best {}
  foreach cell $delay_cells {
    $inst swapMaster [[ord::get_db] findMaster $cell]
    estimate_parasitics -placement
    set after [expr {abs($target - [top_flop_arrival])}]
    if {![llength $best] || $after < [lindex $best 1]} {
      set best [list $cell $after]
    }
  }
  $inst swapMaster [[ord::get_db] findMaster [lindex $best 0]]
  estimate_parasitics -placement
  incr count
}
detailed_placement
puts "top branch: $count delay cells"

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
puts $report [format "clk_core  slow  lane flops %.3f ns (pins plus %.3f ns), top flops %.3f ns, %d delay cells" \
  [lane_flop_arrival $lane_pins $lane_latency] $lane_latency [top_flop_arrival] $count]
set bank_arrivals {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram} {
    lappend bank_arrivals [pin_arrival [$inst getName]/A_CLK]
  }
}
puts $report [format "clk_core  slow  banks from %.3f to %.3f ns" [tcl::mathfunc::min {*}$bank_arrivals] \
  [tcl::mathfunc::max {*}$bank_arrivals]]
puts $report [hold_buffer_share]
close $report
puts [exec cat $out/reports/4_cts_slack.txt $out/reports/4_cts_clock.txt]
report_checks -path_delay max -scenes slow -group_path_count 5 -format full > $out/reports/4_cts_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full > $out/reports/4_cts_hold_paths.txt

write_db $out/4_cts.odb
