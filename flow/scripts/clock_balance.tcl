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
