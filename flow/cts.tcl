# Clock tree: port-register branches, the tree, and timing repair on it
set stage_input 3_place.odb
source flow/scripts/load.tcl
source flow/scripts/port_registers.tcl
source flow/scripts/clock_report.tcl
source flow/scripts/rebuffer_chains.tcl
source flow/scripts/clock_fanout.tcl
source flow/scripts/clock_balance.tcl
source flow/scripts/clock_leaves.tcl

# Port-register branches
# The port registers of each clock hang on buffers of their own, one for the
# north edge and one for the south edge, so that the tree builder gives each
# group a compact subtree and then balances the subtrees against the rest of
# the tree by their insertion delay. One subtree across both edges left the
# queue ports near the clock pin 0.36 ns behind the record ports. The tree
# builder skips any net that already holds one of its own buffer cells, so
# these buffers are a size that the builder does not use.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
set port_registers [port_registers]
foreach clock {clk_core clk_ring} {
  set root [[$block findBTerm $clock] getNet]
  set groups [dict create north {} south {}]
  foreach inst $port_registers {
    if {[[$inst findITerm CLK] getNet] ne $root} continue
    set side [expr {[lindex [$inst getLocation] 1] > $middle ? "north" : "south"}]
    dict lappend groups $side $inst
  }
  if {[llength [dict get $groups north]] < 2 || [llength [dict get $groups south]] < 2} {
    set groups [dict create ports [concat {*}[dict values $groups]]]
  }

  # One buffer at each group's centre
  dict for {group members} $groups {
    set clock_pins {}
    set x 0.0
    set y 0.0
    foreach inst $members {
      lappend clock_pins [get_pins [$inst getName]/CLK]
      lassign [$inst getLocation] inst_x inst_y
      set x [expr {$x + double($inst_x) / $dbu / [llength $members]}]
      set y [expr {$y + double($inst_y) / $dbu / [llength $members]}]
    }
    insert_buffer -buffer_cell sg13g2_buf_8 -net $clock -load_pins $clock_pins -location [list $x $y] \
      -buffer_name ${clock}_${group}_root -net_name ${clock}_${group}
    puts "$clock: [llength $clock_pins] port registers on ${clock}_${group}"
  }
}
detailed_placement

# Two ways to the tree, chosen by clock_leaves in the level's configuration
# (FLOW_CLOCK_LEAVES in the environment overrides it, for trial trees):
# "builder", release 1.0's tree, whose builder clusters the sinks itself, and
# "grouped", full leaves by grouping under a tree that the builder builds
# above them.
if {[info exists ::env(FLOW_CLOCK_LEAVES)]} {
  set clock_leaves $::env(FLOW_CLOCK_LEAVES)
}
puts "clock leaves: $clock_leaves"
if {$clock_leaves eq "builder"} {
  # Tree
  # The kit's fanout limit of 8 holds on clock nets too, so leaf clusters take
  # 8 sinks at most and long nets get a buffer every 150 um. No non-default
  # rule is applied, since timing repair on a tree that has one can stop at
  # ODB-0445 in this OpenROAD.
  set_dont_use $dont_use_cells
  clock_tree_synthesis \
    -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_16} \
    -root_buf sg13g2_buf_16 \
    -sink_clustering_enable \
    -sink_clustering_size 8 \
    -sink_clustering_max_diameter 100 \
    -distance_between_buffers 150 \
    -repair_clock_nets \
    -apply_ndr none
  split_clock_fanout 8
  detailed_placement
} elseif {$clock_leaves eq "grouped"} {
  # Leaves
  # Every register clock net gets full leaves by grouping (clock_leaves.tcl):
  # sg13g2_buf_4 on the core, sg13g2_buf_16 on the port-register nets, whose
  # window in the lane's budget is narrow and whose leaves are kept strong and
  # of equal size, so that one leaf's load does not move its registers apart.
  set port_root_nets {}
  foreach group_net [$block getNets] {
    if {[regexp {(^|/)clk_(core|ring)_(north|south|ports)[0-9]*$} [$group_net getName]]} {
      lappend port_root_nets [$group_net getName]
    }
  }
  set register_nets {}
  set leaf_masters [dict create]
  foreach clock_net [$block getNets] {
    if {[llength [register_clock_points $clock_net]] < 2} continue
    lappend register_nets $clock_net
    dict set leaf_masters [$clock_net getName] \
      [expr {[$clock_net getName] in $port_root_nets ? $port_leaf_cell : $leaf_cell}]
  }
  if {$gate_moves} {
    puts "clock gates moved to their registers: [centre_clock_gates]"
    detailed_placement
  }
  set leaf_nets [group_clock_leaves $register_nets $leaf_masters 8 $leaf_wide_span $leaf_wide_cell]
  puts "clock leaves: [llength $leaf_nets] leaves"

  # The ring's port root is taken out, and its leaves hang on the clk_ring
  # net, where the builder balances them as sinks like the ring's other
  # leaves. The builder takes a root as one sink and does not see the levels
  # below it: the root, at the centre of 18 registers along 600 um of the
  # south edge, drove its 3 leaves over 594 um, and the builder put two more
  # levels above it, so that the ring's output registers came 0.33 ns after
  # the clock's mean arrival in the routed lane of release 1.1's run, and
  # 0.21 to 0.27 ns after it in a tree trial that only kept the builder off
  # the root's net (ring1). With the root out they came within 0.05 ns of it
  # (ring3). The clk_core roots stay: taking out the south one as well
  # (ring2) widened the clk_core port window from 0.120 to 0.142 ns.
  foreach name $port_root_nets {
    if {![string match *clk_ring_* $name]} continue
    set root_net [$block findNet $name]
    set root_loads [lmap iterm [$root_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set root_inst [[$root_net getFirstOutput] getInst]
    set parent_net [[$root_inst findITerm A] getNet]
    foreach iterm $root_loads {
      $iterm disconnect
      $iterm connect $parent_net
    }
    odb::dbInst_destroy $root_inst
    odb::dbNet_destroy $root_net
    set port_root_nets [lsearch -all -inline -not -exact $port_root_nets $name]
    puts "port root of $name taken out: its [llength $root_loads] leaves hang on [$parent_net getName]"
  }
  detailed_placement

  # Nets for the builder: the clock ports' nets, the port roots' nets and each
  # gated net with more than gated_tree_loads leaves. The rest, the leaf nets
  # and the smaller gated nets, are complete as they stand.
  set tree_nets {}
  foreach clock_net [$block getNets] {
    set loads 0
    set gated 0
    foreach iterm [$clock_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      } elseif {[$iterm isOutputSignal] && [string match *lgcp* [[[$iterm getInst] getMaster] getName]]} {
        set gated 1
      }
    }
    if {[llength [$clock_net getBTerms]] && [$clock_net getName] in {clk_core clk_ring}} {
      lappend tree_nets [$clock_net getName]
    } elseif {[$clock_net getName] in $port_root_nets || ($gated && $loads > $gated_tree_loads)} {
      lappend tree_nets [$clock_net getName]
    }
  }
  puts "clock tree nets: [llength $tree_nets]"

  # Gated nets left to their gates get buffer levels of their own, so that
  # each gate drives one buffer (gated_root_cell; none in run tree_t3).
  if {$gated_root_cell ne ""} {
    foreach clock_net [$block getNets] {
      if {[$clock_net getName] in $tree_nets} continue
      set driver [$clock_net getFirstOutput]
      if {$driver eq "NULL" || ![string match *lgcp* [[[$driver getInst] getMaster] getName]]} continue
      if {![string match *_leaf* [[[lindex [lmap i [$clock_net getITerms] {expr {[$i isInputSignal] ? $i : [continue]}}] 0] getInst] getName]]} continue
      buffer_gated_net $clock_net $gated_root_cell 8
    }
    detailed_placement
  }

  # Tree
  # The builder takes the leaves as its sinks and builds the levels above them,
  # 8 loads a buffer at most, the kit's fanout limit, with a buffer every 150
  # um on long nets. A net that already holds a cell of the builder's list is
  # skipped (CTS-0105), so neither the port roots' sg13g2_buf_8 nor the leaves'
  # cells are in the list. The leaf nets themselves are skipped. No
  # non-default rule is applied, since timing repair on a tree that has one can
  # stop at ODB-0445 in this OpenROAD.
  set_dont_use $dont_use_cells
  clock_tree_synthesis \
    -clk_nets [join $tree_nets " "] \
    -buf_list $tree_cells \
    -root_buf $tree_root_cell \
    -sink_clustering_buffer $tree_sink_cell \
    -sink_clustering_enable \
    -sink_clustering_size 8 \
    -sink_clustering_max_diameter 100 \
    -distance_between_buffers 150 \
    -repair_clock_nets \
    -apply_ndr none
  split_clock_fanout 8
  detailed_placement
} else {
  error "clock_leaves is $clock_leaves, not builder or grouped"
}

# Constraints on the built tree
# The port budgets count from the mean clock arrival at the registers, which
# the SDC finds only once the tree is there.
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
estimate_parasitics -placement
puts [clock_report slow $port_registers]

# Balance, for the gated branches: by subtrees or leaf by leaf
# (balance_mode in the configuration, FLOW_BALANCE_MODE for trials)
if {[info exists ::env(FLOW_BALANCE_MODE)]} {
  set balance_mode $::env(FLOW_BALANCE_MODE)
}
set balance_cells [balance_$balance_mode 0.10 4 $balance_quantile]
detailed_placement
puts "leaf balance: $balance_cells delay cells"
estimate_parasitics -placement
puts [clock_report slow $port_registers]

# Setup repair
repair_design
repair_timing -setup -setup_margin 0.05
if {[remove_rebuffer_chains]} {
  # The removed chains can leave their driver with the whole fanout, so the
  # slew and capacitance repair runs again before the second setup round.
  repair_design
  repair_timing -setup -setup_margin 0.05 -skip_buffering
}
detailed_placement

# Hold repair
# Scan shift paths get hold repair too, so scan_en and test_mode are freed
# for it and held at 0 again after.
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
foreach corner $corners {
  foreach side {max min} {
    puts "$corner $side"
    report_checks -path_delay $side -scenes $corner -format slack_only
  }
}
set report [open $out/reports/4_cts_clock.txt w]
puts $report [clock_report slow $port_registers]
puts $report [clock_report fast $port_registers]
puts $report "clk_core  slow  leaf balance: $balance_cells delay cells"
puts $report [hold_buffer_share]
close $report
puts [exec cat $out/reports/4_cts_slack.txt $out/reports/4_cts_clock.txt]
report_checks -path_delay max -scenes slow -group_path_count 5 -format full > $out/reports/4_cts_paths.txt

write_db $out/4_cts.odb
