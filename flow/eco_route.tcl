# Post-route ECO, fourth session: detailed route of the changed nets
# The nets that the repair session (flow/eco.tcl) changed take the guides of
# the guide session (flow/scripts/eco_guides.tcl); every other net keeps the guides
# and wires of the routing stage, so the detailed router reroutes only the
# changed nets and what they disturb. No global route runs here, since one
# from a database read afresh rewrites every net's guides.
set ::clock_tree_built 1
set stage_input 5_eco_placed.odb
source flow/scripts/load.tcl
source flow/scripts/routing.tcl

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set guide_file [open $out/reports/5_eco_guides.txt]
set cleared [dict create]
set count 0
while {[gets $guide_file line] >= 0} {
  lassign $line name layer_name via_name x0 y0 x1 y1 congested to_term jumper
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "ECO route: no net $name"
  }
  if {![dict exists $cleared $name]} {
    $net clearGuides
    dict set cleared $name 1
  }
  set box [odb::Rect]
  $box init $x0 $y0 $x1 $y1
  set guide [odb::dbGuide_create $net [$tech findLayer $layer_name] [$tech findLayer $via_name] $box $congested]
  $guide setIsConnectedToTerm $to_term
  $guide setIsJumper $jumper
  incr count
}
close $guide_file
puts "ECO route: $count guides on [dict size $cleared] nets"

set_thread_count 8
set route_arguments [list -output_drc $out/reports/5_eco_drc.rpt -output_maze $out/reports/5_eco_maze.log \
  -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_arguments

# Antennas
# The repair's new wires broke the antenna rule on two lane nets (ratios
# 209 and 227 against 200). The routing stage's diode repair works on the
# global router's routes, which this session has none of, so each gate pin
# that the check names gets a diode beside its cell, and the net is routed
# again, for up to three rounds.
proc antenna_violations {report_file} {
  check_antennas -report_file $report_file
  set file [open $report_file]
  set net ""
  set pin ""
  set found {}
  foreach line [split [read $file] "\n"] {
    if {[regexp {^Net: (\S+)} $line -> net]} continue
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} continue
    if {[string match *VIOLATED* $line] && $pin ne "" && [lsearch -exact $found [list $net $pin]] < 0} {
      lappend found [list $net $pin]
    }
  }
  close $file
  return $found
}
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
for {set round 0} {$round < 3} {incr round} {
  set violations [antenna_violations $out/reports/5_eco_antennas_$round.txt]
  puts "ECO route: antenna round $round, [llength $violations] gate pins"
  if {![llength $violations]} break
  set nets {}
  set diodes {}
  foreach violation $violations {
    lassign $violation net_name pin_name
    set net [$block findNet $net_name]
    set inst [$block findInst [file dirname $pin_name]]
    # The second ECO round finds the first round's diodes under the same
    # names, and a taken name gives no instance.
    set name "eco_antenna_${round}_[llength $nets]_[incr ::diode_count]"
    while {[$block findInst $name] ne "NULL"} {
      set name "eco_antenna_${round}_[llength $nets]_[incr ::diode_count]"
    }
    set diode [odb::dbInst_create $block $diode_master $name]
    lassign [$inst getLocation] x y
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    lappend nets $net
    lappend diodes $diode
  }
  # Only the diodes move: every other cell is locked while they are placed.
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $diodes} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect
  foreach net [lsort -unique $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route {*}$route_arguments
}
set_thread_count $::env(FLOW_THREADS)
place_fill
check_antennas -report_file $out/reports/5_eco_antennas.txt
report_design_area
write_db $out/5_eco.odb
