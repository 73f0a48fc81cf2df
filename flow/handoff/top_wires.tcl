# Top wiring at the lane boundaries, for flow/handoff/boundaries.py
#   FLOW_LEVEL=dinant_hcu FLOW_OUT=build/dinant_hcu TOP_WIRES_REPORT=FILE openroad -exit flow/handoff/top_wires.tcl

# Session
# The routed top with the lanes' slow timing models, the slow extraction and
# the func SDC's derates, at one corner as for a lane view. load.tcl then
# also leaves the clock ports undriven, which moves clock arrivals but no wire
# delay.
set stage_input 6_final.odb
set view_corner slow
set ::clock_tree_built 1
source flow/scripts/load.tcl
set report_path $::env(TOP_WIRES_REPORT)
set spef_path $out/6_final_slow.spef
if {![file isfile $spef_path]} {
  error "$spef_path does not exist"
}
read_spef $spef_path

# Both modes hold scan_en and test_mode by case analysis, which leaves no
# path through them. It is taken off here so that their wires are timed.
unset_case_analysis [get_ports {scan_en test_mode}]

set block [ord::get_db_block]
set lane_master hcu_lane
set faults {}
set drivers {}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc is_signal {iterm} {
  return [expr {[[$iterm getMTerm] getSigType] ni {POWER GROUND}}]
}

proc repeater {master} {
  global repeaters
  set name [$master getName]
  if {![info exists repeaters($name)]} {
    set cell [sta::find_liberty_cell $name]
    set repeaters($name) [expr {$cell ni {"" NULL} && ([$cell is_buffer] || [$cell is_inverter])}]
  }
  return $repeaters($name)
}

proc signal_iterm {inst io_type} {
  foreach iterm [$inst getITerms] {
    if {[is_signal $iterm] && [$iterm getIoType] eq $io_type} {
      return $iterm
    }
  }
  return ""
}

# What drives a lane input, back through the top's repeaters:
# {port NAME}, {lane PIN}, {logic CELL PIN} or {none}
proc source_of {iterm} {
  global lane_master drivers
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        lappend drivers [$bterm getName]
        return [list port [$bterm getName]]
      }
    }
    set found {}
    foreach other [$net getITerms] {
      if {[is_signal $other] && [$other getIoType] eq "OUTPUT"} {
        lappend found $other
      }
    }
    if {[llength $found] != 1} {
      return [list none "[llength $found] drivers on [$net getName]"]
    }
    set driver [lindex $found 0]
    set inst [$driver getInst]
    set master [$inst getMaster]
    lappend drivers [iterm_name $driver]
    if {[$master getName] eq $lane_master} {
      return [list lane [iterm_name $driver]]
    }
    if {![repeater $master]} {
      return [list logic [$master getName] [iterm_name $driver]]
    }
    set net [[signal_iterm $inst INPUT] getNet]
  }
  return [list none "no net"]
}

# What a lane output reaches, forward through the top's repeaters:
# a list of {port NAME}, {lane PIN} and {logic CELL PIN}. Antenna diodes and
# other cells without outputs are left out.
proc sinks_of {iterm} {
  global lane_master drivers
  set sinks {}
  set nets [list [$iterm getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend sinks [list port [$bterm getName]]
      }
    }
    foreach load [$net getITerms] {
      if {![is_signal $load] || [$load getIoType] ne "INPUT"} continue
      set inst [$load getInst]
      set master [$inst getMaster]
      if {[$master getName] eq $lane_master} {
        lappend sinks [list lane [iterm_name $load]]
      } elseif {[repeater $master]} {
        set output [signal_iterm $inst OUTPUT]
        lappend drivers [iterm_name $output]
        lappend nets [$output getNet]
      } elseif {[signal_iterm $inst OUTPUT] ne ""} {
        lappend sinks [list logic [$master getName] [iterm_name $load]]
      }
    }
  }
  return $sinks
}

# Lane pins by group
# A lane pin is either a budget boundary, measured in its group, a
# connection to top registers that the top's own sign-off times, or a clock.
proc group_of {pin direction} {
  switch -regexp -matchvar parts -- $pin {
    {^clk_(core|ring)$} { return clock }
    {^(ins_|block_time)} { return queue }
    {^rec_} { return [expr {$direction eq "INPUT" ? "records_in" : "records_out"}] }
    {^ring_in_} { return ring_in }
    {^ring_out_} { return ring_out }
    {^scan_in\[[01]\]$} { return scan_core_in }
    {^scan_out\[[01]\]$} { return scan_core_out }
    {^scan_in\[2\]$} { return scan_ring_in }
    {^scan_out\[2\]$} { return scan_ring_out }
    {^(scan_en|test_mode)$} { return test_controls }
    {^rst_(core|ring)_n$} { return resets }
  }
  return ""
}

# The lane drives rec_out_header[31:21] as constant zeros; the top ties those
# ports itself and leaves the lane's pins open.
proc reserved {pin} {
  return [regexp {^rec_out_header\[(2[1-9]|3[01])\]$} $pin]
}

# Connections
set lanes [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $lane_master} continue
  $inst getName
}]]
if {[llength $lanes] != 4} {
  lappend faults "[llength $lanes] instances of $lane_master, 4 expected"
}
set first_lane [lindex $lanes 0]
set connections {}
array set closed {ring_entry 0 queue 0}
set reserved_count 0
foreach lane_name $lanes {
  foreach iterm [[$block findInst $lane_name] getITerms] {
    if {![is_signal $iterm]} continue
    set pin [[$iterm getMTerm] getName]
    set name [iterm_name $iterm]
    set direction [$iterm getIoType]
    set group [group_of $pin $direction]
    if {$group eq "clock"} continue
    if {$group eq ""} {
      lappend faults "$name belongs to no group"
      continue
    }

    if {$direction eq "INPUT"} {
      set source [source_of $iterm]
      lassign $source kind driver
      if {$group eq "queue"} {
        if {$kind ne "logic"} {
          lappend faults "$name is driven from [join $source], not from top logic"
        }
        incr closed(queue)
      } elseif {$group eq "ring_in"} {
        if {$kind eq "lane" && [string match */ring_out_* $driver]} {
          lappend connections [list ring_hop lane $driver lane $name]
        } elseif {$kind eq "logic" && $lane_name eq $first_lane} {
          incr closed(ring_entry)
        } else {
          lappend faults "$name is driven from [join $source]"
        }
      } elseif {$kind eq "port"} {
        lappend connections [list $group port $driver lane $name]
      } elseif {$kind eq "none"} {
        lappend faults "$name has no driver ($driver)"
      } else {
        lappend faults "$name is driven from [join $source], not from a top port"
      }
      continue
    }

    set sinks [sinks_of $iterm]
    set ports {}
    set lane_pins {}
    foreach sink $sinks {
      lassign $sink kind reached
      switch $kind {
        port { lappend ports $reached }
        lane { lappend lane_pins $reached }
      }
    }
    if {$group eq "queue"} {
      if {[llength $ports] || [llength $lane_pins]} {
        lappend faults "$name reaches [concat $ports $lane_pins], not only top logic"
      }
      incr closed(queue)
      continue
    }
    if {![llength $sinks] && [reserved $pin]} {
      incr reserved_count
      continue
    }
    if {$group eq "ring_out" && [llength $lane_pins] && ![llength $ports]} {
      # timed at the next lane's ring input
      continue
    }
    if {![llength $ports] || [llength $lane_pins]} {
      lappend faults "$name reaches [expr {[llength $sinks] ? [join $sinks] : "nothing"}], not top ports alone"
      continue
    }
    if {$group eq "ring_out"} {
      set group ring_exit
    }
    foreach port $ports {
      lappend connections [list $group lane $name port $port]
    }
  }
}

# Annotation
# Every driver on a measured net must have the extraction's parasitics.
sta::with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $text \n] {
  if {[regexp {^ (\S+)$} $line -> pin]} {
    dict set unannotated $pin 1
  }
}
foreach driver [lsort -unique $drivers] {
  if {[dict exists $unannotated $driver]} {
    lappend faults "$driver drives a net without parasitics in $spef_path"
  }
}

# Delay of one connection, the worst of a rising and a falling receiving
# pin, from the times that report_checks gives the two pins on its path
proc point_time {text pin after} {
  foreach line [split $text \n] {
    if {[regexp {^\s*-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s+\(} $line -> time name] && $name eq $pin
        && $time >= $after} {
      return $time
    }
  }
  return ""
}

# The transition at a pin on the same path, the first column
proc point_slew {text pin} {
  foreach line [split $text \n] {
    if {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+-?[0-9.]+\s+[\^v]\s+(\S+)\s+\(} $line -> slew name] && $name eq $pin} {
      return $slew
    }
  }
  return ""
}

proc wire_delay {from_kind from to_kind to} {
  set from_object [expr {$from_kind eq "port" ? [get_ports $from] : [get_pins $from]}]
  set to_object [expr {$to_kind eq "port" ? [get_ports $to] : [get_pins $to]}]
  if {[llength $from_object] != 1 || [llength $to_object] != 1} {
    error "$from or $to is not one pin"
  }
  set worst ""
  set worst_slew ""
  foreach edge {rise fall} {
    set options [list -path_delay max -unconstrained -format full -digits 4 -fields {slew input_pin}]
    lappend options [expr {$from_kind eq "port" ? "-from" : "-through"}] $from_object -${edge}_to $to_object
    sta::with_output_to_variable text [list report_checks {*}$options]
    set start [point_time $text $from -1e9]
    set end [expr {$start eq "" ? "" : [point_time $text $to $start]}]
    if {$end eq ""} {
      error "no $edge path from $from to $to: [string range [string trim $text] 0 200]"
    }
    set delay [expr {$end - $start}]
    if {$worst eq "" || $delay > $worst} {
      set worst $delay
    }
    set slew [point_slew $text $to]
    if {$slew eq ""} {
      error "no transition at $to on the $edge path from $from"
    }
    if {$worst_slew eq "" || $slew > $worst_slew} {
      set worst_slew $slew
    }
  }
  return [list $worst $worst_slew]
}

set groups {ring_hop ring_exit scan_core_in scan_core_out scan_ring_in scan_ring_out test_controls resets records_in records_out}
foreach group $groups {
  set count($group) 0
}
foreach connection $connections {
  lassign $connection group from_kind from to_kind to
  if {[catch {wire_delay $from_kind $from $to_kind $to} measured]} {
    lappend faults $measured
    continue
  }
  lassign $measured delay slew
  if {$to_kind eq "lane" && (![info exists worst_slew($group)] || $slew > [lindex $worst_slew($group) 0])} {
    set worst_slew($group) [list $slew $to]
  }
  puts [format "%-14s %8.4f  %s -> %s" $group $delay $from $to]
  incr count($group)
  if {![info exists worst($group)] || $delay > [lindex $worst($group) 0]} {
    set worst($group) [list $delay $from $to]
  }
}
foreach group $groups {
  if {!$count($group)} {
    lappend faults "no connection in group $group"
  }
}

# Loads
# The capacitance that each joined lane output drives in the top, pins and
# extracted wire, the larger of the report's range, for the lane's load
# budgets.
proc load_group {pin} {
  switch -regexp -- $pin {
    {^rec_} { return records_out }
    {^ring_out_} { return ring_out }
    {^scan_out} { return scan_out }
    {^ins_} { return queue_out }
  }
  return ""
}
set load_groups {records_out ring_out scan_out queue_out}
foreach group $load_groups {
  set load_count($group) 0
}
foreach lane_name $lanes {
  foreach iterm [[$block findInst $lane_name] getITerms] {
    if {![is_signal $iterm] || [$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} continue
    set pin [[$iterm getMTerm] getName]
    set group [load_group $pin]
    if {$group eq ""} {
      lappend faults "[iterm_name $iterm] belongs to no load group"
      continue
    }
    set net_name [[$iterm getNet] getName]
    if {[catch {sta::with_output_to_variable text [list report_net -digits 5 $net_name]} error]} {
      lappend faults "report_net $net_name: $error"
      continue
    }
    if {![regexp {Total capacitance:\s*([0-9.]+(?:[eE][-+]?[0-9]+)?)(?:-([0-9.]+(?:[eE][-+]?[0-9]+)?))?} $text -> low high]} {
      lappend faults "no total capacitance for $net_name: [string range [string trim $text] 0 200]"
      continue
    }
    set load [expr {$high ne "" ? max($low, $high) : $low}]
    unset -nocomplain high
    incr load_count($group)
    if {![info exists worst_load($group)] || $load > [lindex $worst_load($group) 0]} {
      set worst_load($group) [list $load [iterm_name $iterm]]
    }
  }
}
foreach group $load_groups {
  if {!$load_count($group)} {
    lappend faults "no lane output in load group $group"
  }
}

if {[llength $faults]} {
  foreach fault $faults {
    puts "fault $fault"
  }
  puts "TOP WIRES FAIL: [llength $faults] faults"
  exit 1
}

# Report
set file [open $report_path.part w]
puts $file "# Top wiring at the lane boundaries of dinant_hcu, slow corner"
puts $file "# database $out/$stage_input, parasitics $spef_path"
puts $file "# derates of constraints/dinant_hcu.sdc; scan_en and test_mode timed without their case analysis"
puts $file "# worst delay from the driving pin to the receiving pin over the top's nets and repeaters, rise and fall, ns;"
puts $file "# worst transition at the receiving lane pins; worst load, pins and extracted wire, on the lane outputs"
set total 0
foreach group $groups {
  lassign $worst($group) delay from to
  puts $file [format "group %-14s connections %4d  worst %7.4f ns  %s -> %s" $group $count($group) $delay $from $to]
  incr total $count($group)
}
foreach group $groups {
  if {[info exists worst_slew($group)]} {
    lassign $worst_slew($group) slew pin
    puts $file [format "slew %-15s worst %7.4f ns  at %s" $group $slew $pin]
  }
}
foreach group $load_groups {
  lassign $worst_load($group) load pin
  puts $file [format "load %-15s pins %4d  worst %7.4f pF  %s" $group $load_count($group) $load $pin]
}
puts $file [format "closed %-13s connections %4d  top registers into %s's ring inputs, timed by the top's sign-off" \
  ring_entry $closed(ring_entry) $first_lane]
puts $file [format "closed %-13s connections %4d  insertion and block-time pins from and to top registers, timed by the top's sign-off" \
  queue $closed(queue)]
puts $file [format "reserved %d lane outputs not joined (rec_out_header\[31:21\], tied at the top's ports)" $reserved_count]
puts $file "total connections $total measured"
close $file
file rename -force $report_path.part $report_path
puts [exec cat $report_path]
