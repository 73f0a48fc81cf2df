# Lane ECO, second session: the ECO's nets routed with every other net held
# The router moves neighbours and clock wiring when nets are destroyed and
# routed again on the routed database, so this scratch session reads the
# mapped DEF (read_db crashes on the conversion below), turns every other
# net into special wiring with its own shapes, and routes the ECO's nets
# alone. Their wiring goes to reports/eco_wires.txt for the splice session.
# An extended net keeps its wires: a branch from a tap on its wire near the
# new pins is routed here and added to them there.
set level $::env(FLOW_LEVEL)
set out $::env(FLOW_OUT)
source flow/scripts/kit.tcl
source flow/eco_lane/wires.tcl
set_thread_count $::env(FLOW_THREADS)
read_lef $tech_lef
read_lef $cell_lef
read_def $out/5_eco_mapped.def
set block [ord::get_db_block]

# Clock wires on Metal2 and Metal3, in 5 um bins
# A branch that lands on a tap beside a clock wire on the same layer meets
# the wire or its held margin and loads the clock (one such tap left a short
# in the development runs), so taps keep half a micron from them.
set clock_bin [expr {5 * [$block getDbUnitsPerMicron]}]
set clock_clearance [expr {round(0.5 * [$block getDbUnitsPerMicron])}]
set clock_boxes [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
  foreach shape [wire_shapes [$net getWire]] {
    lassign $shape kind layer x0 y0 x1 y1
    if {$kind eq "via" || [$layer getName] ni {Metal2 Metal3}} continue
    for {set i [expr {$x0 / $clock_bin}]} {$i <= $x1 / $clock_bin} {incr i} {
      for {set j [expr {$y0 / $clock_bin}]} {$j <= $y1 / $clock_bin} {incr j} {
        dict lappend clock_boxes "$i,$j" [list $layer $x0 $y0 $x1 $y1]
      }
    }
  }
}
proc near_clock {layer x0 y0 x1 y1} {
  global clock_bin clock_clearance clock_boxes
  set x0 [expr {$x0 - $clock_clearance}]
  set y0 [expr {$y0 - $clock_clearance}]
  set x1 [expr {$x1 + $clock_clearance}]
  set y1 [expr {$y1 + $clock_clearance}]
  for {set i [expr {$x0 / $clock_bin}]} {$i <= $x1 / $clock_bin} {incr i} {
    for {set j [expr {$y0 / $clock_bin}]} {$j <= $y1 / $clock_bin} {incr j} {
      if {![dict exists $clock_boxes "$i,$j"]} continue
      foreach box [dict get $clock_boxes "$i,$j"] {
        lassign $box clock_layer a0 b0 a1 b1
        if {$clock_layer eq $layer && $a0 < $x1 && $a1 > $x0 && $b0 < $y1 && $b1 > $y0} {
          return 1
        }
      }
    }
  }
  return 0
}

# Taps: the net's Metal2 and Metal3 wire pieces by distance from the new
# pins' centre, at least two microns apart
proc tap_candidates {shapes pins} {
  set xs {}
  set ys {}
  foreach iterm $pins {
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set ranked {}
  foreach shape $shapes {
    lassign $shape kind layer x0 y0 x1 y1
    # The router's patches are landing pads at via stacks, where the pins
    # around leave a branch no room (a patch of u_record_buffer/_06016_ at
    # its load's via stack left a short in the development runs).
    if {$kind ne "box" || [$layer getName] ni {Metal2 Metal3}} continue
    # A tap is at most two microns of the piece, around its point nearest
    # to the pins, since a longer one meets more neighbours.
    set nx [expr {min(max($x, $x0), $x1)}]
    set ny [expr {min(max($y, $y0), $y1)}]
    set half [[[lindex $pins 0] getBlock] getDbUnitsPerMicron]
    if {$x1 - $x0 > $y1 - $y0} {
      set x0 [expr {max($x0, min($nx - $half, $x1 - 2 * $half))}]
      set x1 [expr {min($x1, $x0 + 2 * $half)}]
    } else {
      set y0 [expr {max($y0, min($ny - $half, $y1 - 2 * $half))}]
      set y1 [expr {min($y1, $y0 + 2 * $half)}]
    }
    if {[near_clock $layer $x0 $y0 $x1 $y1]} continue
    set distance [expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}]
    lappend ranked [list $distance $layer $x0 $y0 $x1 $y1]
  }
  set taps {}
  set dbu [[[lindex $pins 0] getBlock] getDbUnitsPerMicron]
  foreach tap [lsort -integer -index 0 $ranked] {
    lassign $tap distance layer x0 y0 x1 y1
    set apart 1
    foreach other $taps {
      lassign $other - - a0 b0 a1 b1
      if {abs($x0 + $x1 - $a0 - $a1) + abs($y0 + $y1 - $b0 - $b1) < 4 * $dbu} {
        set apart 0
        break
      }
    }
    if {$apart} {
      lappend taps $tap
    }
  }
  return $taps
}

# A wire's shapes with the tap's piece cut out of every piece on the tap's
# layer that runs through it
proc shapes_less_tap {shapes tap} {
  lassign $tap - tap_layer t0 u0 t1 u1
  set kept {}
  foreach shape $shapes {
    lassign $shape kind layer x0 y0 x1 y1
    if {$kind eq "via" || $layer ne $tap_layer || $x0 >= $t1 || $x1 <= $t0 || $y0 >= $u1 || $y1 <= $u0} {
      lappend kept $shape
      continue
    }
    if {$t1 - $t0 >= $u1 - $u0} {
      foreach {a b} [list $x0 [expr {min($x1, $t0)}] [expr {max($x0, $t1)}] $x1] {
        if {$b > $a} {
          lappend kept [list $kind $layer $a $y0 $b $y1]
        }
      }
    } else {
      foreach {a b} [list $y0 [expr {min($y1, $u0)}] [expr {max($y0, $u1)}] $y1] {
        if {$b > $a} {
          lappend kept [list $kind $layer $x0 $a $x1 $b]
        }
      }
    }
  }
  return $kept
}

# ECO nets
set routed {}
set branches {}
set kept_wiring [dict create]
set holders [dict create]
set taps [dict create]
set net_file [open $out/reports/eco_nets.txt]
while {[gets $net_file line] >= 0} {
  set fields [split [string trim $line] " "]
  set net [$block findNet [lindex $fields 1]]
  if {$net eq "NULL"} {
    error "ECO route: no net [lindex $fields 1]"
  }
  switch -- [lindex $fields 0] {
    reroute {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend routed $net
    }
    extend {
      # The net keeps only its new pins and a tap. The router passes over
      # special wiring of a net that it routes, so the net's own wires are
      # held as special wiring of a net of their own, less the tap.
      set pins {}
      foreach {inst_name pin_name} [lrange $fields 2 end] {
        set inst [$block findInst $inst_name]
        set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin_name]}]
        if {$iterm eq "NULL" || [$iterm getNet] ne $net} {
          error "ECO route: $inst_name $pin_name is not on [$net getName]"
        }
        lappend pins $iterm
      }
      foreach iterm [$net getITerms] {
        if {$iterm ni $pins} {
          $iterm disconnect
        }
      }
      foreach bterm [$net getBTerms] {
        $bterm disconnect
      }
      set shapes [wire_shapes [$net getWire]]
      odb::dbWire_destroy [$net getWire]
      dict set kept_wiring $net $shapes
      set holder [odb::dbNet_create $block "eco_held_[llength $branches]"]
      $holder setSpecial
      dict set holders $net $holder
      set candidates [tap_candidates $shapes $pins]
      if {![llength $candidates]} {
        error "ECO route: [$net getName] has no wire on Metal2 or Metal3"
      }
      dict set taps $net [list 0 $candidates]
      lappend routed $net
      lappend branches $net
    }
  }
}
close $net_file

# Held nets
# Clock and tie nets first, then every other signal net, whether routed or
# not, so that the router takes none of them. A new wire beside a clock wire
# loads the clock: 1.5 fF on two branch nets of the tree added 1 ps to every
# register's clock arrival. The wires of the tree above its leaves, and of
# the critical nets that the mapping session lists, are therefore held with
# strips of margin um along their sides on the ECO's layers, which keep the
# next two tracks free, except within a micron of a cell with an ECO pin or
# of a tap.
set margin 0.8
set critical_file [open $out/reports/eco_critical_nets.txt]
set critical [dict create]
foreach name [split [read $critical_file] \n] {
  if {$name ne ""} {
    dict set critical $name 1
  }
}
close $critical_file
set dbu [$block getDbUnitsPerMicron]
set protected {}
foreach net $routed {
  set boxes [lmap iterm [$net getITerms] {[$iterm getInst] getBBox}]
  foreach box $boxes {
    lappend protected [list [expr {[$box xMin] - $dbu}] [expr {[$box yMin] - $dbu}] \
      [expr {[$box xMax] + $dbu}] [expr {[$box yMax] + $dbu}]]
  }
}
dict for {net entry} $taps {
  foreach tap [lrange [lindex $entry 1] 0 2] {
    lassign $tap - - x0 y0 x1 y1
    lappend protected [list [expr {$x0 - $dbu}] [expr {$y0 - $dbu}] [expr {$x1 + $dbu}] [expr {$y1 + $dbu}]]
  }
}
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || $net in $routed} continue
  set driver [$net getFirstOutput]
  set tie [expr {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] in [list $tie_high_cell $tie_low_cell]}]
  if {[$net getSigType] eq "CLOCK"} {
    # The tree above the leaves drives clock buffers and inverters only,
    # antenna diodes aside.
    set group tree
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[$iterm isInputSignal] && ![regexp {^sg13g2_(buf|inv|antennanp)} $master]} {
        set group leaf
      }
    }
  } else {
    set group [expr {$tie ? "tie" : ([dict exists $critical [$net getName]] ? "critical" : "other")}]
  }
  dict lappend held $group $net
}
set margin_nets [dict create]
foreach group {tree leaf tie critical other} {
  if {![dict exists $held $group]} {
    dict set held $group {}
  }
  foreach net [dict get $held $group] {
    if {$group in {tree critical} && [$net getWire] ne "NULL"} {
      dict set margin_nets $net [wire_shapes [$net getWire]]
      wire_to_special $net [expr {round($margin * $dbu)}] {Metal2 Metal3} $protected
    } else {
      wire_to_special $net
    }
  }
}
puts "ECO route: held [join [lmap group {tree leaf tie critical other} {format "%d %s" [llength [dict get $held $group]] $group}] {, }] nets;\
  routing [llength $routed] nets, [llength $branches] of them branches"

# Spare gates at which violations are left, and the spare gates on a tie
# net that could not be routed again, for the mapping session to pass over
# in its next attempt
proc blocked_spares {violations} {
  global block out dbu
  set found {}
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set box [$inst getBBox]
    foreach violation $violations {
      lassign [lindex $violation 1] x0 y0 x1 y1
      if {$x0 < [$box xMax] + $dbu && $x1 > [$box xMin] - $dbu && $y0 < [$box yMax] && $y1 > [$box yMin]} {
        lappend found [$inst getName]
        break
      }
    }
  }
  foreach violation $violations {
    foreach name [lindex $violation 0] {
      if {![string match spare_*_tie_* $name]} continue
      foreach iterm [[$block findNet $name] getITerms] {
        if {[$iterm isInputSignal]} {
          lappend found [[$iterm getInst] getName]
        }
      }
    }
  }
  set found [lsort -unique $found]
  set blocked_file [open $out/reports/eco_spares_blocked.txt a]
  foreach name $found {
    puts $blocked_file $name
  }
  close $blocked_file
  puts "ECO route: spares at the violations: $found"
  return $found
}

# Route on Metal1 to Metal3
# Where a violation is left, the next round moves the branch concerned to its
# next tap, if that is within tap_reach um of its first, and holds the clock
# and critical nets near it without their margins, up to four rounds.
set own_pairs [lmap {net holder} $holders {lsort [list [$net getName] [$holder getName]]}]
set tap_reach 400.0
# The router clears a clean route of these nets within a few iterations; past
# this count it only wanders round faults that it cannot clear.
set route_iterations 20
set guide_margin 5.0
set_routing_layers -signal Metal1-Metal3
for {set round 0} {1} {incr round} {
  foreach net $routed {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  dict for {net entry} $taps {
    lassign $entry choice candidates
    foreach bterm [$net getBTerms] {
      odb::dbBTerm_destroy $bterm
    }
    set holder [dict get $holders $net]
    foreach swire [$holder getSWires] {
      odb::dbSWire_destroy $swire
    }
    set tap [lindex $candidates $choice]
    add_special_wiring $holder [shapes_less_tap [dict get $kept_wiring $net] $tap]
    puts [format "ECO route: round %d, tap of %s on %s at %s, %.1f um from its new pins" $round [$net getName] \
      [[lindex $tap 1] getName] [lrange $tap 2 end] [expr {double([lindex $tap 0]) / $dbu}]]
    set bterm [odb::dbBTerm_create $net "eco_tap_[lsearch $branches $net]"]
    $bterm setIoType INPUT
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin {*}[lrange $tap 1 end]
    $bpin setPlacementStatus FIRM
  }
  global_route -verbose
  # The global router takes no special wiring for a blockage, so its routes
  # may run through tracks that the held nets fill. Each guide is widened by
  # guide_margin um, which leaves the detailed router room to go round them.
  set die [$block getDieArea]
  set widen [expr {round($guide_margin * $dbu)}]
  foreach net $routed {
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
    }
    $net clearGuides
    foreach entry $guides {
      lassign $entry layer via_layer x0 y0 x1 y1 congested to_term jumper
      set box [odb::Rect]
      $box init [expr {max([$die xMin], $x0 - $widen)}] [expr {max([$die yMin], $y0 - $widen)}] \
        [expr {min([$die xMax], $x1 + $widen)}] [expr {min([$die yMax], $y1 + $widen)}]
      set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
      $guide setIsConnectedToTerm $to_term
      $guide setIsJumper $jumper
    }
  }
  set drc_file $out/reports/eco_route_drc_$round.rpt
  file delete $drc_file
  detailed_route -output_drc $drc_file -verbose 1 -droute_end_iter $route_iterations
  file copy -force $drc_file $out/reports/eco_route_drc.rpt
  set violations {}
  if {[file exists $drc_file]} {
    set report [open $drc_file]
    set text [read $report]
    close $report
    foreach {- type names low high} [regexp -all -inline {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([^)]*)\) - \(([^)]*)\)} $text] {
      set nets {}
      foreach {- name} [regexp -all -inline {net:(\S+)} $names] {
        lappend nets $name
      }
      # A branch that overlaps its own net's held wires merges with them in
      # the splice, so that short is no fault. The router can reach a tap on
      # Metal3 only along its track, through those wires. A spacing fault
      # between the two stays one.
      if {[string trim $type] eq "Short" && [llength $nets] == 2 && [lsort $nets] in $own_pairs} continue
      lappend violations [list $nets [lmap value [split "$low,$high" ,] {expr {round([string trim $value] * $dbu)}}]]
    }
  }
  if {![llength $violations]} break
  # A violation at a spare gate's pins is for the mapping to avoid.
  if {[llength [blocked_spares $violations]] || $round >= 3} {
    error "ECO route: violations left on [lsort -unique [concat {*}[lmap violation $violations {lindex $violation 0}]]] ($drc_file)"
  }
  set moved 0
  foreach violation $violations {
    lassign $violation names box
    lassign $box x0 y0 x1 y1
    foreach name $names {
      set net [$block findNet $name]
      if {$net ne "NULL" && [dict exists $taps $net]} {
        lassign [dict get $taps $net] choice candidates
        set next [lindex $candidates [expr {$choice + 1}]]
        if {$next ne "" && [lindex $next 0] < [lindex $candidates 0 0] + $tap_reach * $dbu} {
          dict set taps $net [list [incr choice] $candidates]
          puts [format "ECO route: round %d, %s moves to its next tap, %.1f um from its new pins" $round $name \
            [expr {double([lindex $next 0]) / $dbu}]]
          set moved 1
        } else {
          puts "ECO route: round $round, $name has no further tap within $tap_reach um"
        }
      }
    }
    # Margins within a few microns of the violation are given up.
    set near [expr {3 * $dbu}]
    dict for {net shapes} $margin_nets {
      foreach shape $shapes {
        lassign $shape kind - a0 b0 a1 b1
        if {$kind ne "via" && $a0 < $x1 + $near && $a1 > $x0 - $near && $b0 < $y1 + $near && $b1 > $y0 - $near} {
          puts "ECO route: round $round, [$net getName] held without its margin"
          foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
          }
          add_special_wiring $net $shapes
          dict unset margin_nets $net
          set moved 1
          break
        }
      }
    }
  }
  if {!$moved} {
    error "ECO route: violations left on [lsort -unique [concat {*}[lmap violation $violations {lindex $violation 0}]]] ($drc_file)"
  }
}

# Wiring for the splice
set wire_file [open $out/reports/eco_wires.txt w]
foreach net $routed {
  if {[$net getWire] eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      error "ECO route: [$net getName] has no wire"
    }
    continue
  }
  puts $wire_file [list [expr {$net in $branches ? "branch" : "net"}] [$net getName] [wire_operations [$net getWire]]]
}
close $wire_file
