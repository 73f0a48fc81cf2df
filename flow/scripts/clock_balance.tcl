# Clock leaf balance, for both levels
# The tree builder does not balance the subtrees behind clock gates against
# the rest, and its leaves spread: the top's registers arrived in two groups,
# 3.5 to 3.9 ns behind the gates and 4.3 to 5.1 ns elsewhere (a clock skew of
# 1.575 ns at the slow corner), and the lane's gated record-buffer words 0.32
# ns before the corrector registers that write them. Every leaf, a buffer or
# clock gate that drives registers, whose registers arrive more than a
# tolerance before a quantile of the leaves (the upper quartile unless named)
# gets delay cells at its clock input, in rounds, each cell the largest whose
# delay fits the gap.

# Arrival of a clock, clk_core unless named, at a pin at the slow corner, in ns
proc pin_arrival {pin_name {clock clk_core}} {
  sta::worst_slack_cmd max
  set pin [get_pins $pin_name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [expr {[dict get $times $clock slow] * 1e9}]
}

proc leaf_arrivals {} {
  set block [ord::get_db_block]
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set flops {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[regexp {^sg13g2_s?df} [[[$iterm getInst] getMaster] getName]]} {
        lappend flops "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
    if {$driver eq "" || ![llength $flops]} continue
    # Registers of clk_ring have no clk_core arrival and are left out.
    set total 0.0
    set counted 0
    foreach pin $flops {
      if {![catch {pin_arrival $pin} time]} {
        set total [expr {$total + $time}]
        incr counted
      }
    }
    if {$counted} {
      lappend leaves [list $driver [expr {$total / $counted}] $counted]
    }
  }
  return $leaves
}
proc balance_leaves {tolerance rounds {quantile 0.75}} {
  set block [ord::get_db_block]
  # Delays of the cells at the slow corner, as they came out in the branch
  # delays of the first builds
  set cells {sg13g2_dlygate4sd3_1 0.70 sg13g2_dlygate4sd2_1 0.55 sg13g2_dlygate4sd1_1 0.27 sg13g2_buf_4 0.12}
  set inserted 0
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement
    set leaves [leaf_arrivals]
    set times [lsort -real [lmap leaf $leaves {lindex $leaf 1}]]
    set target [lindex $times [expr {int($quantile * ([llength $times] - 1))}]]
    puts [format "leaf balance, round %d: %d leaves from %.3f to %.3f ns, target %.3f ns" \
      $round [llength $leaves] [lindex $times 0] [lindex $times end] $target]
    set changed 0
    foreach leaf $leaves {
      lassign $leaf driver arrival
      set gap [expr {$target - $arrival}]
      if {$gap < $tolerance} continue
      set chosen ""
      foreach {cell delay} $cells {
        if {$delay <= $gap} {
          set chosen $cell
          break
        }
      }
      if {$chosen eq ""} continue
      set input [expr {[string match *lgcp* [[$driver getMaster] getName]] ? "CLK" : "A"}]
      set input_net [[$driver findITerm $input] getNet]
      lassign [$driver getLocation] x y
      set dbu [$block getDbUnitsPerMicron]
      set name "[string map {/ _} [$driver getName]]_balance$round"
      set inst [sta::sta_to_db_inst [insert_buffer -buffer_cell $chosen -net [$input_net getName] \
        -load_pins [get_pins [$driver getName]/$input] -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name $name -net_name $name]]
      [[$inst findITerm X] getNet] setSigType CLOCK
      incr changed
    }
    incr inserted $changed
    if {$changed == 0} break
  }
  return $inserted
}

# Clock balance by subtrees
# Balancing leaf by leaf put a delay cell in front of nearly every early
# leaf: 645 cells in the lane and 1,012 at the top, where the gated batch
# branches arrive last and every other leaf is lifted to them. Here the
# gaps of the leaves, as above, are carried up the tree: each cell of the
# tree (a buffer, delay cell or clock gate that the flow may move) needs
# the smallest gap of the leaves below it. Going down from the roots, a
# cell whose need, less the delay already put in above it, is over the
# tolerance gets the largest delay cell that fits in front of its clock
# input, so that one cell serves a whole early subtree. Cells placed FIRM
# (the top's trunk) and cells of other masters end the walk up.
# Returns the number of delay cells put in.
proc balance_subtrees {tolerance rounds {quantile 0.75}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells {sg13g2_dlygate4sd3_1 0.70 sg13g2_dlygate4sd2_1 0.55 sg13g2_dlygate4sd1_1 0.27 sg13g2_buf_4 0.12}
  set inserted 0
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement
    set leaves [leaf_arrivals]
    set times [lsort -real [lmap leaf $leaves {lindex $leaf 1}]]
    set target [lindex $times [expr {int($quantile * ([llength $times] - 1))}]]
    puts [format "subtree balance, round %d: %d leaves from %.3f to %.3f ns, target %.3f ns" \
      $round [llength $leaves] [lindex $times 0] [lindex $times end] $target]

    # Need, parent and depth of each tree cell, by instance name
    set need [dict create]
    set parent [dict create]
    set depth [dict create]
    set insts [dict create]
    foreach leaf $leaves {
      lassign $leaf driver arrival
      set gap [expr {max(0.0, $target - $arrival)}]
      set chain {}
      set inst $driver
      while {$inst ne "" && [balance_movable $inst]} {
        lappend chain $inst
        set inst [clock_parent $inst]
      }
      set height [llength $chain]
      for {set index 0} {$index < $height} {incr index} {
        set inst [lindex $chain $index]
        set name [$inst getName]
        dict set insts $name $inst
        dict set depth $name [expr {$height - 1 - $index}]
        if {$index + 1 < $height} {
          dict set parent $name [[lindex $chain [expr {$index + 1}]] getName]
        }
        if {![dict exists $need $name] || $gap < [dict get $need $name]} {
          dict set need $name $gap
        }
      }
    }

    # From the roots down
    set order [lsort -integer -index 1 [lmap name [dict keys $depth] {list $name [dict get $depth $name]}]]
    set applied [dict create]
    set changed 0
    foreach entry $order {
      set name [lindex $entry 0]
      set above 0.0
      if {[dict exists $parent $name]} {
        set above [dict get $applied [dict get $parent $name]]
      }
      set remaining [expr {[dict get $need $name] - $above}]
      set chosen ""
      set delay 0.0
      if {$remaining >= $tolerance} {
        foreach {cell cell_delay} $cells {
          if {$cell_delay <= $remaining} {
            set chosen $cell
            set delay $cell_delay
            break
          }
        }
      }
      dict set applied $name [expr {$above + $delay}]
      if {$chosen eq ""} continue
      set inst [dict get $insts $name]
      set input [clock_input $inst]
      set input_net [[$inst findITerm $input] getNet]
      lassign [$inst getLocation] x y
      set stem [string map [list \\ "" / _ \[ _ \] _ . _] $name]
      set delay_inst [sta::sta_to_db_inst [insert_buffer -buffer_cell $chosen -net [$input_net getName] \
        -load_pins [get_pins $name/$input] -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name ${stem}_balance$round -net_name ${stem}_balance$round]]
      [[$delay_inst findITerm X] getNet] setSigType CLOCK
      incr changed
    }
    puts "subtree balance, round $round: $changed delay cells"
    incr inserted $changed
    if {$changed == 0} break
  }
  return $inserted
}

# The clock input of a tree cell
proc clock_input {inst} {
  return [expr {[string match *lgcp* [[$inst getMaster] getName]] ? "CLK" : "A"}]
}

# A tree cell that the subtree balance may delay: a buffer, delay cell or
# clock gate that is not placed FIRM or LOCKED
proc balance_movable {inst} {
  if {![regexp {^sg13g2_(buf_|dlygate|s?lgcp)} [[$inst getMaster] getName]]} {
    return 0
  }
  return [expr {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}}]
}

# The cell that drives a tree cell's clock input, or "" at a port
proc clock_parent {inst} {
  set net [[$inst findITerm [clock_input $inst]] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  return [$driver getInst]
}
