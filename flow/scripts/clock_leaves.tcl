# Clock leaves by grouping, for both levels
# The tree builder's sink clustering left the lane's leaves at 5.0 sinks on
# average (1,020 leaves, 577 of them with 4 sinks) with clustering set to 8
# within 100 um, and put an sg13g2_buf_16 on every leaf (release 1.0). Here
# the registers of each clock net are cut into groups of equal size of at most
# the kit's fanout limit, by halving the set along the longer side of its
# spread until each part is small enough, and each group gets a leaf buffer at
# its centre. The builder then builds the levels above the leaves. The leaf
# buffers are marked as netlist cells, so that the builder takes them as
# sinks and does not skip their nets (CTS-0105).

source flow/scripts/groups.tcl

# A net's name as a plain stem for the cells and nets made from it: no
# hierarchy, brackets, dots or escapes. An escape left before another
# character (operands\_0\_) is a syntax error in the extracted SPEF.
proc plain_name {name} {
  return [string map [list \\ "" / _ \[ _ \] _ . _] $name]
}

# Registers' clock pins on a net, as points (clock gates are left out)
proc register_clock_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] ne "CLK"} continue
    if {![regexp {^sg13g2_s?df} [[[$iterm getInst] getMaster] getName]]} continue
    lassign [$iterm getAvgXY] found x y
    lappend points [list $iterm $x $y]
  }
  return $points
}

# Leaf buffers on each net of nets, the master given for each net in masters
# (a dict from net name to cell). Each group of a net's registers gets a
# buffer of that cell at its centre. A group whose registers spread over more
# than wide_span um (half perimeter) gets wide_cell instead: groups cut by
# count spread over up to 350 x 500 um where a gated net's registers lie far
# apart, and their sg13g2_buf_4 leaves gave clock slews of up to 229 ps at
# the typical corner against sign-off's 150 ps (build b13). Cutting such
# groups smaller instead (at 100 um) more than doubled the tree's area, since
# the builder's levels grew with the leaves (build b14). Returns the leaf
# nets.
proc group_clock_leaves {nets masters limit {wide_span Inf} {wide_cell ""}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set leaf_nets {}
  foreach net $nets {
    set points [register_clock_points $net]
    if {[llength $points] < 2} continue
    set master [dict get $masters [$net getName]]
    set index 0
    set sizes {}
    set wide 0
    foreach group [split_points $points $limit] {
      set pins {}
      set x 0.0
      set y 0.0
      foreach point $group {
        set iterm [lindex $point 0]
        lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set x [expr {$x + double([lindex $point 1]) / $dbu / [llength $group]}]
        set y [expr {$y + double([lindex $point 2]) / $dbu / [llength $group]}]
      }
      set name "[plain_name [$net getName]]_leaf$index"
      set xs [lmap point $group {lindex $point 1}]
      set ys [lmap point $group {lindex $point 2}]
      set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
      set cell $master
      if {$wide_cell ne "" && $master ne "sg13g2_buf_16" && $span > $wide_span} {
        set cell $wide_cell
        incr wide
      }
      set inst [sta::sta_to_db_inst [insert_buffer -buffer_cell $cell -net [$net getName] \
        -load_pins $pins -location [list $x $y] -buffer_name $name -net_name $name]]
      $inst setSourceType NETLIST
      set leaf_net [[$inst getFirstOutput] getNet]
      $leaf_net setSigType CLOCK
      lappend leaf_nets $leaf_net
      lappend sizes [llength $group]
      incr index
    }
    puts [format "clock leaves: %s, %d registers in %d leaves of %s (%s), %d wide" [$net getName] \
      [llength $points] $index $master [join [lsort -unique -integer $sizes] ,] $wide]
  }
  return $leaf_nets
}

# Gated nets without a builder tree: the loads of each net (leaf buffers) are
# grouped by at most limit under buffers of cell, level by level, until one
# buffer drives them all, so that the clock gate drives a single buffer.
proc buffer_gated_net {net cell limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set level 0
  while 1 {
    set points {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      lappend points [list $iterm $x $y]
    }
    if {[llength $points] <= 1} break
    set groups [split_points $points $limit]
    set index 0
    foreach group $groups {
      set pins {}
      set x 0.0
      set y 0.0
      foreach point $group {
        set iterm [lindex $point 0]
        lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set x [expr {$x + double([lindex $point 1]) / $dbu / [llength $group]}]
        set y [expr {$y + double([lindex $point 2]) / $dbu / [llength $group]}]
      }
      set name "[plain_name [$net getName]]_gated${level}_$index"
      set inst [sta::sta_to_db_inst [insert_buffer -buffer_cell $cell -net [$net getName] \
        -load_pins $pins -location [list $x $y] -buffer_name $name -net_name $name]]
      $inst setSourceType NETLIST
      [[$inst getFirstOutput] getNet] setSigType CLOCK
      incr index
    }
    incr level
    if {[llength $groups] == 1} break
  }
  return $level
}

# Clock gates to the centre of their registers, before the leaves, so that a
# gate's own branch starts where its registers are (gate_moves in the level's
# configuration; run tree_t6). The enable input's wire grows instead.
proc centre_clock_gates {} {
  set block [ord::get_db_block]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match *lgcp* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set points [register_clock_points $net]
    if {![llength $points]} continue
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    $inst setLocation [expr {int(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2)}] \
      [expr {int(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2)}]
    incr moved
  }
  return $moved
}
