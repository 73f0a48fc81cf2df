# Antenna diodes at the edges of hardened blocks
#
# The abstract of a hardened block carries no antenna areas, so the router's
# antenna check cannot judge a net that crosses the block's edge. Each such
# net gets one diode beside each block input that it reaches and one beside
# each top-level gate input that a block output drives, before global routing.

# A point just outside the block's edge nearest to the pin, in database units
proc outside_edge {block_box pin_box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x [$pin_box xMin]
  set y [$pin_box yMin]
  set gaps [dict create \
    west [expr {$x - [$block_box xMin]}] east [expr {[$block_box xMax] - $x}] \
    south [expr {$y - [$block_box yMin]}] north [expr {[$block_box yMax] - $y}]]
  set edge [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
  switch $edge {
    west {return [list [expr {[$block_box xMin] - 4 * $dbu}] $y]}
    east {return [list [expr {[$block_box xMax] + 2 * $dbu}] $y]}
    south {return [list $x [expr {[$block_box yMin] - 6 * $dbu}]]}
    north {return [list $x [expr {[$block_box yMax] + 2 * $dbu}]]}
  }
}

proc block_antennas {block_master} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $block_master} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set places {}
      if {[$iterm isInputSignal]} {
        lappend places [outside_edge [$inst getBBox] [$iterm getBBox]]
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
            set box [[$load getInst] getBBox]
            lappend places [list [$box xMin] [$box yMin]]
          }
        }
      }
      foreach place $places {
        set name antenna_block_$count
        set diode_inst [odb::dbInst_create $block $diode $name]
        $diode_inst setLocation {*}$place
        $diode_inst setPlacementStatus PLACED
        [$diode_inst findITerm A] connect $net
        incr count
      }
    }
  }
  puts "block antennas: $count diodes beside the edges of $block_master"
  return $count
}
