# Tie cells in groups of nearby pins
# Every flop of the kit has a reset, so each flop without one holds its reset
# pin high. The floorplan's repair_tie_fanout gives each pin a tie of its own,
# 4,850 sg13g2_tiehi on the lane of release 1.0 (4.8% of its cell area). Once
# global placement has put the pins in their places, the pins of each tie
# cell and output are cut into groups of at most the kit's fanout limit by
# halving along the longer side (groups.tcl) until each group spans at most
# max_span_um (half perimeter), one tie of each group is kept
# at the group's centre and drives all of its pins, and the others go.
source flow/scripts/groups.tcl

proc group_ties {limit max_span_um} {
  set block [ord::get_db_block]
  set kept 0
  set removed 0
  set widest 0.0
  set dbu [$block getDbUnitsPerMicron]
  foreach tie_master {sg13g2_tiehi sg13g2_tielo} {
    # Each tie output's pins, by output pin name
    set points [dict create]
    set ties [dict create]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $tie_master} continue
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        # A tie that drives a port stays as it is.
        if {[llength [[$output getNet] getBTerms]]} continue
        set pin [[$output getMTerm] getName]
        dict lappend ties $pin $inst
        foreach iterm [[$output getNet] getITerms] {
          if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            dict lappend points $pin [list $iterm $x $y]
          }
        }
      }
    }
    dict for {pin pin_points} $points {
      set pool [dict get $ties $pin]
      foreach group [split_points $pin_points $limit [expr {int($max_span_um * $dbu)}]] {
        set pool [lassign $pool tie]
        set net [[$tie findITerm $pin] getNet]
        set xs {}
        set ys {}
        foreach point $group {
          lassign $point iterm x y
          lappend xs $x
          lappend ys $y
          if {[$iterm getNet] ne $net} {
            $iterm disconnect
            $iterm connect $net
          }
        }
        set cx [expr {int(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2)}]
        set cy [expr {int(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2)}]
        set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
          + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
        set widest [expr {max($widest, $span)}]
        $tie setLocation $cx $cy
        $tie setPlacementStatus PLACED
        incr kept
      }
      # The ties left over drive nothing now.
      foreach tie $pool {
        set net [[$tie findITerm $pin] getNet]
        foreach output [$tie getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ne $net} {
            error "group_ties: [$tie getName] drives more than one net"
          }
        }
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal]} {
            error "group_ties: [$tie getName] still drives [$iterm getName]"
          }
        }
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
        incr removed
      }
    }
  }
  puts [format "ties: %d kept, %d removed, widest group %.1f um (half perimeter)" $kept $removed $widest]
  if {$widest > $max_span_um} {
    error "group_ties: a group is $widest um wide, over $max_span_um um"
  }
  return $kept
}
