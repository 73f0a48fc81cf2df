# Post-route ECO, second session: repair on the routed database's parasitics
# The ECO is four sessions. An extraction session (flow/scripts/eco_extract.tcl)
# writes the routed database's SPEF at each corner. This one reads it, does
# the level's clock work where it has any, takes the fill out, repairs
# timing and the electrical limits,
# places the new and resized cells legally with every other cell locked, and
# destroys the wires of each net whose pins changed or moved. It writes
# 5_eco_placed.odb and the list of those nets. The third session
# (flow/scripts/eco_guides.tcl) routes the placed database globally and
# writes the guides of the listed nets; the fourth (flow/eco_route.tcl)
# gives the listed nets those guides, keeps every other net's own guides and
# wires, and routes in detail. No global route runs in this session or the
# fourth: from a database read afresh, an incremental global route wrote new
# guides for every net, and the detailed router then took every net as new
# (263,735 violations at 60% of its first pass, and 517,455 at its end with
# the old guides put back, against 12,053 at the end of the first pass of a
# full route), while a detailed route of the routed lane read afresh, with
# its own guides, found no violation in its first pass.
set ::clock_tree_built 1
set stage_input 5_route.odb
if {[info exists ::env(FLOW_ECO_INPUT)]} {
  set stage_input $::env(FLOW_ECO_INPUT)
}
source flow/scripts/load.tcl
source flow/scripts/routing.tcl

set block [ord::get_db_block]

proc eco_figures {title} {
  global out
  set electrical $out/reports/5_eco_electrical.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $electrical
  set file [open $electrical]
  set violations [regexp -all {VIOLATED} [read $file]]
  close $file
  set report [open $out/reports/5_eco_figures.txt a]
  puts $report "$title"
  puts $report [format "  setup %.3f ns (slow), hold %.3f ns (fast), %d electrical violations" \
    [worst_slack -max] [worst_slack -min] $violations]
  close $report
}
if {$stage_input eq "5_route.odb"} {
  file delete $out/reports/5_eco_figures.txt
} else {
  set report [open $out/reports/5_eco_figures.txt a]
  puts $report "second round, on $stage_input"
  close $report
}

# Parasitics of the routed database, extracted in a session of its own
# (flow/scripts/eco_extract.tcl), since extraction rewrites the wires
foreach corner $corners {
  read_spef -corner $corner $out/5_eco_before_$corner.spef
}
eco_figures "before the ECO, extracted"
report_checks -path_delay max -scenes slow -group_path_count 5 -format full > $out/reports/5_eco_before_paths.txt

# Snapshot of every cell's master and place, and every net's pins
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set before_cells [dict create]
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set before_nets [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set before_nets [$net getName] [net_pins $net]
}

# Clock work of the level on the extracted parasitics, where it has any
if {[file exists flow/$level/eco_clock.tcl]} {
  source flow/$level/eco_clock.tcl
}
set clock_changes 0
foreach inst [$block getInsts] {
  if {![dict exists $before_cells [$inst getName]]
      || [lindex [dict get $before_cells [$inst getName]] 0] ne [[$inst getMaster] getName]} {
    incr clock_changes
  }
}

# Long nets
# With the extracted parasitics on a net, repair_design takes the net as
# repaired without a change (98 nets "repaired" with 2 buffers, and the 47
# slew and capacitance violations still there, on the top of run
# top_regions). Each net with a slew or capacitance violation on the
# extraction first gets a sg13g2_buf_8: midway to its worst load for a slew
# at a load pin, beside its driver otherwise.
# A net near its capacitance limit is taken too. On the top of one make
# build (run clean_build, build 3), a flop output that the second round's
# extraction did not list as a violator, and that no round routed again,
# carried 300.3 fF against 300 fF on the final extraction, since the wires
# that the rounds routed again beside it changed its coupling. A driver pin
# whose capacitance slack is under eco_cap_margin of its limit is buffered.
if {![info exists eco_cap_margin]} {
  set eco_cap_margin 0.05
}
proc long_net_targets {} {
  global out eco_cap_margin
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  report_check_types -max_slew -violators > $out/reports/5_eco_long_nets.txt
  # Driver pins in order of capacitance slack, those that meet their limit
  # among them; the list must reach past the margin. The report is in fF,
  # since in pF it gives two decimals, a third of the margin.
  set cap_count 2000
  set cap_unit [sta::unit_scale_abbreviation capacitance]
  set_cmd_units -capacitance fF
  report_check_types -max_capacitance -max_count $cap_count > $out/reports/5_eco_near_nets.txt
  set_cmd_units -capacitance ${cap_unit}F
  set pins {}
  set near 0
  foreach report {long_nets near_nets} {
    set file [open $out/reports/5_eco_$report.txt]
    set cap_lines 0
    set cap_far 0
    foreach line [split [read $file] "\n"] {
      if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+) \((VIOLATED|MET)\)} $line -> pin_name limit value slack verdict]} continue
      incr cap_lines
      if {$verdict eq "MET"} {
        if {$slack >= $eco_cap_margin * $limit} {
          incr cap_far
          continue
        }
        incr near
      }
      lappend pins $pin_name
    }
    close $file
  }
  if {$cap_lines >= $cap_count && $cap_far == 0} {
    error "ECO: all $cap_lines driver pins listed are within the capacitance margin; the list is too short"
  }
  set targets [dict create]
  foreach pin_name $pins {
    set pin [get_pins -quiet $pin_name]
    if {![llength $pin]} continue
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} continue
    set net_name [get_full_name $net]
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] eq "CLOCK" || [$db_net isDoNotTouch] || [dict exists $targets $net_name]} continue
    set driver ""
    foreach iterm [$db_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} continue
    lassign [$driver getAvgXY] found x y
    if {[get_property $pin direction] eq "input"} {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found load_x load_y
      set x [expr {($x + $load_x) / 2}]
      set y [expr {($y + $load_y) / 2}]
    }
    dict set targets $net_name [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  puts "ECO: [dict size $targets] long nets to buffer, $near of them within [expr {100 * $eco_cap_margin}]% of their capacitance limit"
  return $targets
}
proc buffer_long_nets {targets} {
  set count 0
  dict for {net_name location} $targets {
    if {[catch {insert_buffer -buffer_cell sg13g2_buf_8 -net $net_name -location $location \
               -buffer_name eco_long_$count -net_name eco_long_$count} message]} {
      puts "ECO: $net_name not buffered: $message"
      continue
    }
    incr count
  }
  puts "ECO: $count long nets buffered"
  return $count
}
set long_nets [long_net_targets]

# A routed database that meets timing and the electrical limits on its
# extracted parasitics, with no clock change and no net near its
# capacitance limit, goes through unchanged.
set electrical_file [open $out/reports/5_eco_electrical.txt]
set electrical_violations [regexp -all {VIOLATED} [read $electrical_file]]
close $electrical_file
file delete $out/5_eco_placed.odb $out/reports/5_eco_nets.txt
if {[worst_slack -max] >= 0.0 && [worst_slack -min] >= 0.0 && $electrical_violations == 0 && $clock_changes == 0
    && [dict size $long_nets] == 0} {
  set report [open $out/reports/5_eco_figures.txt a]
  puts $report "ECO: none needed; the routed database is written unchanged"
  close $report
  write_db $out/5_eco.odb
  exit
}
if {$clock_changes} {
  eco_figures "after the clock branches, extracted"
}

# Repair
# The timer keeps the extracted parasitics. The resizer then has no estimate
# of its own (EST-0027), so setup repair sizes cells and adds no buffers;
# slew, capacitance and fanout repair still buffers. With global-route
# estimates under the extracted parasitics, the resizer's incremental global
# route stopped with GRT-0229 (an edge usage of 65535) on the lane.
remove_fillers
buffer_long_nets $long_nets


# Antenna diodes and fanout
# Sign-off counts a net's fanout without its antenna diodes, and repair_design
# counts the diodes. On the lane of one make build, the second round split a
# net of 6 loads and 2 diodes on the record buffer's read select, and the new
# buffer's routed wire took the path from +0.098 ns to -0.107 ns. A net that
# is over the kit's fanout limit only by its diodes is held out of
# repair_design.
if {![info exists eco_max_fanout]} {
  set eco_max_fanout 8
}
proc hold_diode_fanout {limit} {
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {CLOCK POWER GROUND} || [$net isDoNotTouch]} continue
    set loads 0
    set diodes 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      incr loads
      if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
        incr diodes
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        incr loads
      }
    }
    if {$loads > $limit && $loads - $diodes <= $limit} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  puts "ECO: [llength $held] nets over the fanout limit only by antenna diodes held out of repair"
  return $held
}
set diode_held [hold_diode_fanout $eco_max_fanout]
repair_design -slew_margin 10 -cap_margin 10
foreach net $diode_held {
  $net setDoNotTouch 0
}
# A slew that repair leaves on the output of a cell with no larger size
# (sg13g2_o21ai_1 driving a wire buffer on the lane) gets a buffer beside
# the driver, which then drives only that buffer's input.
proc buffer_slow_drivers {} {
  global out
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  report_check_types -max_slew -violators > $out/reports/5_eco_slew.txt
  set file [open $out/reports/5_eco_slew.txt]
  set lines [split [read $file] "\n"]
  close $file
  set count 0
  foreach line $lines {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} continue
    set pin [get_pins -quiet $pin_name]
    if {![llength $pin] || [get_property $pin direction] ne "output"} continue
    set inst [[sta::sta_to_db_pin $pin] getInst]
    lassign [$inst getLocation] x y
    set net [get_nets -of_objects $pin]
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_full_name $net] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco_slew_$count -net_name eco_slew_$count
    incr count
  }
  puts "ECO: $count slow drivers buffered"
  return $count
}
buffer_slow_drivers

# Without an estimate of its own, repair sizes the buffers that it adds for
# a wire load, and took sg13g2_buf_1, which then drove 1.47 ns through its
# routed wire on the lane. New buffers are taken to sg13g2_buf_4.
set strong [[ord::get_db] findMaster sg13g2_buf_4]
set upsized 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![dict exists $before_cells [$inst getName]]
      && [[$inst getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2}} {
    $inst swapMaster $strong
    incr upsized
  }
}
puts "ECO: $upsized new buffers taken to sg13g2_buf_4"
# A level can aim its setup repair higher, for the nets whose wires the ECO
# destroys, which this session times without parasitics.
if {![info exists eco_setup_margin]} {
  set eco_setup_margin 0.02
}
# On a routed database, repair_timing takes its parasitics from the
# detailed routing (it asks design_is_routed), which re-estimates each net
# that it changes by an incremental global route. This session has run no
# global route, and the first move then stopped the session with a
# segmentation fault in the global router (grt::GlobalRouter::addDirtyNet,
# under odb::dbInst::swapMaster, on the lane's first cell sizing). During
# repair the check answers that the design is not routed, so that the timer
# keeps the extracted parasitics, as above.
proc repair_on_extraction {args} {
  rename ::design_is_routed ::routed_design_check
  proc ::design_is_routed {args} {
    return 0
  }
  catch {repair_timing {*}$args} message options
  rename ::design_is_routed {}
  rename ::routed_design_check ::design_is_routed
  return -options $options $message
}
repair_on_extraction -setup -setup_margin $eco_setup_margin -skip_pin_swap
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
repair_on_extraction -hold -hold_margin 0.02
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Legal placement of what changed, with every unchanged cell locked
set unlocked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_cells $name] && [lindex [dict get $before_cells $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend unlocked $inst
  }
}
detailed_placement
foreach inst $unlocked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Nets whose pins changed or moved lose their wires and are routed again
set touched_cells [dict create]
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_cells $name]} {
    dict set touched_cells $name 1
    incr added
  } else {
    lassign [dict get $before_cells $name] master location
    if {$master ne [[$inst getMaster] getName]} {
      dict set touched_cells $name 1
      incr resized
    } elseif {$location ne [$inst getLocation]} {
      dict set touched_cells $name 1
      incr moved
    }
  }
}
set destroyed 0
set changed_nets [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  # Port nets are routed again too: the router stopped on one of them,
  # reading it back from the routed lane, with DRT-1010 (a non-orthogonal
  # wire between two of its points) in the first trial of this stage.
  set changed [expr {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]
                     || [llength [$net getBTerms]]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      if {[dict exists $touched_cells [[$iterm getInst] getName]]} {
        set changed 1
        break
      }
    }
  }
  if {$changed} {
    dict set changed_nets $name 1
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
}
eco_figures "after the repair, extracted parasitics on unchanged nets"
set summary "ECO: $added cells added, $resized resized, $moved moved; wires of $destroyed nets destroyed"
puts $summary
set report [open $out/reports/5_eco_figures.txt a]
puts $report $summary
close $report
set net_file [open $out/reports/5_eco_nets.txt w]
puts $net_file [join [dict keys $changed_nets] "\n"]
close $net_file
write_db $out/5_eco_placed.odb
