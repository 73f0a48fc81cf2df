# Lane ECO, first session: the release 1.2 change mapped onto spare cells
# A beat 0 always starts a record (specification, release 1.2). The new
# next-state logic of three port-stage registers is built gate by gate from
# spare cells of the islands nearest the port stage, on nets found by
# register and port names. The registers' D pins move to the new nets, and
# no base cell is added, moved, resized or removed.
set ::clock_tree_built 1
set stage_input ../hcu_lane/6_final.odb
source flow/scripts/load.tcl
source flow/eco_lane/wires.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Nets on critical paths
# A new wire beside a weakly driven net slows it: in the development runs
# 3.8 fF from two new nets took 70 ps from a path of the corrector. The route
# session holds the nets whose setup slack on the base's parasitics is below
# critical_slack ns with a margin, as it holds the clock tree.
set critical_slack 0.15
foreach corner $corners {
  read_spef -corner $corner $out/../hcu_lane/6_final_$corner.spef
}
set critical {}
foreach pin [get_pins -hierarchical * -filter "direction == output"] {
  set slack [get_property $pin slack_max]
  if {[string is double -strict $slack] && $slack < $critical_slack} {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL"} {
      lappend critical [$net getName]
    }
  }
}
set critical_file [open $out/reports/eco_critical_nets.txt w]
puts $critical_file [join [lsort -unique $critical] \n]
close $critical_file

proc escaped_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Port-stage registers
# Synthesis names each flop after its output and the record buffer's
# instance, and scan replacement keeps the name.
set stage u_record_buffer
proc register {name} {
  global block stage
  set found {}
  foreach inst [$block getInsts] {
    if {[string first "$stage/$name\$_" [plain_name [$inst getName]]] == 0 && [$inst findITerm D] ne "NULL"} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "ECO map: [llength $found] registers named $stage/$name"
  }
  return [lindex $found 0]
}
set expect_register [register {expect_beat[0]}]
set kept_register [register {kept[0]}]
set ready_register [register rec_in_ready]
set stage_registers {}
foreach name {{expect_beat[0]} {expect_beat[1]} {expect_beat[2]} {kept[0]} {kept[1]} {kept[2]} {kept[3]} {kept[4]} rec_in_ready} {
  lappend stage_registers [register $name]
}

# Nets at an input port, after its port buffer and any repair buffers that
# carry it alone
proc port_net {port} {
  global block
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "ECO map: no port $port"
  }
  set net [$bterm getNet]
  while {1} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} break
    set net [[$inst findITerm X] getNet]
  }
  return $net
}

proc named_net {name} {
  global block
  set net [$block findNet [escaped_name $name]]
  if {$net eq "NULL"} {
    error "ECO map: no net $name"
  }
  return $net
}

# The port stage's own inverted copy of a net. The configuration flag
# comes from the ring node and is inverted near it, so the inverted net is
# the one that reaches the port stage.
proc inverted_net {net} {
  global stage
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_inv_* [[$inst getMaster] getName]] && \
      [string first "$stage/" [$inst getName]] == 0} {
      return [[$inst findITerm Y] getNet]
    }
  }
  error "ECO map: no inverter of [$net getName] in $stage"
}

# Registers that a net is made from, through gates and buffers
proc fanin_registers {net depth} {
  set found {}
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return $found
  }
  set inst [$driver getInst]
  if {[$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL"} {
    return [list $inst]
  }
  if {$depth > 0} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend found {*}[fanin_registers [$iterm getNet] [expr {$depth - 1}]]
      }
    }
  }
  return [lsort -unique $found]
}

# The correction writes' flag of the cycle before: the corrector's busy flag
# for word 0 is the OR of two stages of its start history, so the flag one
# cycle later is the OR of the next two stages.
proc busy_last_registers {} {
  global block
  set stages {}
  foreach inst [fanin_registers [named_net {correction_busy[0]}] 6] {
    if {![regexp {^(.*history)\[(\d+)\]\$} [plain_name [$inst getName]] -> prefix stage]} {
      error "ECO map: correction_busy\[0\] comes from [plain_name [$inst getName]]"
    }
    lappend stages $stage
  }
  set stages [lsort -integer $stages]
  if {[llength $stages] != 2 || [lindex $stages 1] != [lindex $stages 0] + 1} {
    error "ECO map: correction_busy\[0\] comes from history stages $stages"
  }
  set nets {}
  foreach stage [list [lindex $stages 1] [expr {[lindex $stages 1] + 1}]] {
    set name "$prefix\[$stage\]"
    set found {}
    foreach inst [$block getInsts] {
      if {[string first "$name\$_" [plain_name [$inst getName]]] == 0} {
        lappend found $inst
      }
    }
    if {[llength $found] != 1} {
      error "ECO map: [llength $found] registers named $name"
    }
    lappend nets [[[lindex $found 0] findITerm Q] getNet]
  }
  return $nets
}

# The beat number's place in the header
set package [open rtl/hcu_pkg.sv]
if {![regexp {HDR_BEAT_LSB\s*=\s*(\d+)} [read $package] -> beat_lsb]} {
  error "ECO map: no HDR_BEAT_LSB in rtl/hcu_pkg.sv"
}
close $package

set busy_last [busy_last_registers]
set signals [dict create \
  valid [port_net rec_in_valid] \
  ready [[$ready_register findITerm Q] getNet] \
  beat0 [port_net "rec_in_header\[$beat_lsb\]"] \
  beat1 [port_net "rec_in_header\[[expr {$beat_lsb + 1}]\]"] \
  beat2 [port_net "rec_in_header\[[expr {$beat_lsb + 2}]\]"] \
  config_ready_n [inverted_net [named_net config_ready]] \
  busy1 [named_net {correction_busy[1]}] \
  busy_last0 [lindex $busy_last 0] \
  busy_last1 [lindex $busy_last 1] \
  expect_next [[$expect_register findITerm D] getNet] \
  kept_next [[$kept_register findITerm D] getNet] \
  ready_next [[$ready_register findITerm D] getNet]]

# The change, one spare gate a line: output net, spare kind, pins
#   restart        = accept & (beat == 0) & !busy_last
#   kept[0]        <= kept_next | restart
#   expect_beat[0] <= expect_next[0] | restart
#   rec_in_ready   <= restart ? config_ready & !busy[1] : ready_next
# The old next states come late, from the input port through the beat
# check, so each passes only an inverter and the final NAND2 or mux. The ORs
# are NAND2s of inverted terms, since the islands' A21OIs near the port
# stage have pins under other nets' wires.
set gates {
  eco_accept_n        nand2 {A valid B ready}
  eco_beat_low_zero   nor2  {A beat0 B beat1}
  eco_accept_zero     nor2  {A eco_accept_n B beat2}
  eco_last_free       nor2  {A busy_last0 B busy_last1}
  eco_accept_free_n   nand2 {A eco_accept_zero B eco_last_free}
  eco_accept_free     inv   {A eco_accept_free_n}
  eco_restart_n       nand2 {A eco_beat_low_zero B eco_accept_free}
  eco_kept_old_n      inv   {A kept_next}
  eco_kept_next       nand2 {A eco_kept_old_n B eco_restart_n}
  eco_expect_old_n    inv   {A expect_next}
  eco_expect_next     nand2 {A eco_expect_old_n B eco_restart_n}
  eco_start_ready     nor2  {A config_ready_n B busy1}
  eco_ready_next      mux2  {S eco_restart_n A0 eco_start_ready A1 ready_next}
}
set register_inputs [list $kept_register eco_kept_next $expect_register eco_expect_next $ready_register eco_ready_next]

# Spare islands
# A spare gate is free while its inputs are on its island's ties and its
# output is open.
set islands [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_([a-z0-9]+)_(\d+)$} [$inst getName] -> island kind index] && $kind ne "tielo"} {
    dict lappend islands $island [list $kind $inst]
  }
}
if {[dict size $islands] < 2} {
  error "ECO map: [dict size $islands] spare islands"
}
proc is_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} {
        return 0
      }
    } elseif {$net eq "NULL" || ![string match spare_*_tie_* [$net getName]]} {
      return 0
    }
  }
  return 1
}

# Islands by distance from the port-stage registers' centre
set xs {}
set ys {}
foreach inst $stage_registers {
  lassign [centre $inst] x y
  lappend xs $x
  lappend ys $y
}
set stage_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
set stage_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
set ranked {}
dict for {island members} $islands {
  set xs {}
  set ys {}
  foreach member $members {
    lassign [centre [lindex $member 1]] x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  lappend ranked [list [expr {abs($x - $stage_x) + abs($y - $stage_y)}] $island $x $y]
}
set ranked [lsort -integer -index 0 $ranked]

# Pin access
# The base's through routes may cover a spare's pins on Metal2, and the held
# route cannot move them. The detailed router takes a pin's access points
# from one master and orientation for every instance, and on a pin that a
# through route covers it kept an access point under that route and left a
# short (sg13g2_nand2_1 outputs in islands 24 and 31). A spare gate is
# therefore taken only where no other net's Metal2, wire or via pad, comes
# within a via pad and spacing of any Metal2 track over any of its pins'
# shapes. The islands' own ties are left out, since the ties of the pins
# taken go. Spares that pass this and still leave violations are passed
# over in the next attempt (eco/eco_stage.mk).
set tech [[ord::get_db] getTech]
set metal2 [$tech findLayer Metal2]
set track_xs [[$block findTrackGrid $metal2] getGridX]
set near_islands [lrange $ranked 0 7]
set regions [dict create]
foreach entry $near_islands {
  set island [lindex $entry 1]
  set boxes [lmap member [dict get $islands $island] {[lindex $member 1] getBBox}]
  dict set regions $island [list [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] - $dbu}] \
    [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] - $dbu}] \
    [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] + $dbu}] \
    [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]] + $dbu}]]
}
set covers [dict create]
foreach net [$block getNets] {
  if {[$net getWire] eq "NULL" || [string match spare_*_tie_* [$net getName]]} continue
  foreach shape [wire_shapes [$net getWire]] {
    lassign $shape kind layer x0 y0 x1 y1
    set pieces {}
    if {$kind eq "via"} {
      foreach via_box [$layer getBoxes] {
        if {[$via_box getTechLayer] eq $metal2} {
          lappend pieces [list [expr {$x0 + [$via_box xMin]}] [expr {$y0 + [$via_box yMin]}] \
            [expr {$x0 + [$via_box xMax]}] [expr {$y0 + [$via_box yMax]}]]
        }
      }
    } elseif {$layer eq $metal2} {
      lappend pieces [list $x0 $y0 $x1 $y1]
    }
    foreach piece $pieces {
      lassign $piece x0 y0 x1 y1
      dict for {island region} $regions {
        lassign $region a0 b0 a1 b1
        if {$x0 < $a1 && $x1 > $a0 && $y0 < $b1 && $y1 > $b0} {
          dict lappend covers $island $piece
        }
      }
    }
  }
}

# A pin's shapes in the core's coordinates
proc pin_shapes {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  set width [$master getWidth]
  set height [$master getHeight]
  set shapes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      switch -- [$inst getOrient] {
        R0 {lappend shapes [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]}
        MX {lappend shapes [list [expr {$x + $x0}] [expr {$y + $height - $y1}] [expr {$x + $x1}] [expr {$y + $height - $y0}]]}
        MY {lappend shapes [list [expr {$x + $width - $x1}] [expr {$y + $y0}] [expr {$x + $width - $x0}] [expr {$y + $y1}]]}
        R180 {lappend shapes [list [expr {$x + $width - $x1}] [expr {$y + $height - $y1}] [expr {$x + $width - $x0}] [expr {$y + $height - $y0}]]}
        default {error "ECO map: [$inst getName] has orientation [$inst getOrient]"}
      }
    }
  }
  return $shapes
}

# A Via1 pad is 0.29 um at most and Metal2 spacing 0.21 um, so a wire on the
# next track, 0.48 um over, leaves the pad room.
set side_clearance [expr {round(0.36 * $dbu)}]
set end_clearance [expr {round(0.45 * $dbu)}]
proc pin_open {iterm boxes} {
  global track_xs side_clearance end_clearance
  foreach shape [pin_shapes $iterm] {
    lassign $shape p0 q0 p1 q1
    set xs [lmap x $track_xs {expr {$x >= $p0 && $x <= $p1 ? $x : [continue]}}]
    if {![llength $xs]} {
      set xs [list [expr {($p0 + $p1) / 2}]]
    }
    foreach x $xs {
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x0 < $x + $side_clearance && $x1 > $x - $side_clearance && $y0 < $q1 + $end_clearance && $y1 > $q0 - $end_clearance} {
          return 0
        }
      }
    }
  }
  return 1
}
proc is_open {inst boxes} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && ![pin_open $iterm $boxes]} {
      return 0
    }
  }
  return 1
}

# Open spares of the islands near the port stage
# Spares at which an earlier route attempt left violations count as covered.
set open [dict create]
set blocked {}
set route_blocked {}
if {[file exists $out/reports/eco_spares_blocked.txt]} {
  set blocked_file [open $out/reports/eco_spares_blocked.txt]
  set route_blocked [split [string trim [read $blocked_file]] \n]
  close $blocked_file
}
# A spare's tie nets are routed again to every pin that they keep, among the
# held wires, so a spare on a tie with a covered pin is passed over too.
proc ties_open {inst boxes} {
  foreach iterm [$inst getITerms] {
    set tie [$iterm getNet]
    if {![$iterm isInputSignal] || $tie eq "NULL"} continue
    foreach tie_iterm [$tie getITerms] {
      if {![pin_open $tie_iterm $boxes]} {
        return 0
      }
    }
  }
  return 1
}
foreach entry $near_islands {
  lassign $entry - island
  set boxes [expr {[dict exists $covers $island] ? [dict get $covers $island] : {}}]
  foreach member [dict get $islands $island] {
    lassign $member kind inst
    if {![is_free $inst]} continue
    if {![is_open $inst $boxes] || ![ties_open $inst $boxes] || [$inst getName] in $route_blocked} {
      lappend blocked [$inst getName]
      continue
    }
    set spares [expr {[dict exists $open $island $kind] ? [dict get $open $island $kind] : {}}]
    dict set open $island $kind [linsert $spares end $inst]
  }
}

# Spare gates
# Each gate goes to the island with an open spare of its kind and the least
# wiring: the distance to its inputs' nearest pins or the islands of the
# gates that make them, and to the register that it feeds. The registers'
# old next states come late, from the input ports, so their distances and
# the registers' count late_weight times. The inverter is
# the smallest spare and the one most often covered, so a NAND2 with both
# inputs joined serves as one too. The two nearest islands are taken, or
# more where their open spares fall short.
set alternatives {inv {nand2 {A B}}}
set late_weight 3
set late_signals {expect_next kept_next ready_next}
proc distance {x y point} {
  return [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
}
proc assign_gates {chosen} {
  global gates open alternatives signals register_inputs late_weight late_signals
  set free $open
  set placed [dict create]
  set assignment {}
  foreach {output kind pins} $gates {
    set options [list $kind $pins]
    if {[dict exists $alternatives $kind]} {
      lassign [dict get $alternatives $kind] other joined
      lappend options $other [concat {*}[lmap pin $joined {list $pin [lindex $pins 1]}]]
    }
    set best ""
    foreach entry $chosen {
      lassign $entry - island x y
      set cost 0
      foreach {pin signal} $pins {
        if {[dict exists $placed $signal]} {
          incr cost [distance $x $y [dict get $placed $signal]]
        } else {
          set nearest ""
          foreach iterm [[dict get $signals $signal] getITerms] {
            set length [distance $x $y [centre [$iterm getInst]]]
            if {$nearest eq "" || $length < $nearest} {
              set nearest $length
            }
          }
          incr cost [expr {($signal in $late_signals ? $late_weight : 1) * $nearest}]
        }
      }
      foreach {register signal} $register_inputs {
        if {$signal eq $output} {
          incr cost [expr {$late_weight * [distance $x $y [centre $register]]}]
        }
      }
      foreach {spare_kind spare_pins} $options {
        if {![dict exists $free $island $spare_kind] || ![llength [dict get $free $island $spare_kind]]} continue
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $island $x $y $spare_kind $spare_pins]
        }
        break
      }
    }
    if {$best eq ""} {
      return ""
    }
    lassign $best - island x y spare_kind spare_pins
    set spares [dict get $free $island $spare_kind]
    dict set free $island $spare_kind [lrange $spares 1 end]
    dict set placed $output [list $x $y]
    lappend assignment $output [lindex $spares 0] $spare_pins $kind
  }
  return $assignment
}
for {set count 2} {$count <= [llength $near_islands]} {incr count} {
  set chosen [lrange $near_islands 0 [expr {$count - 1}]]
  set assignment [assign_gates $chosen]
  if {[llength $assignment]} break
}
if {![llength $assignment]} {
  error "ECO map: the open spares of islands [lmap entry $near_islands {lindex $entry 1}] fall short of the change"
}

# New nets
foreach {output inst pins function} $assignment {
  set net [odb::dbNet_create $block $output]
  $net setSigType SIGNAL
  dict set signals $output $net
}

# Connections
# Spare gates and tie nets are dont_touch, which odb holds to while pins
# are moved, so both are freed for the change and held again after it.
set touched_ties [dict create]
set loads_added [dict create]
foreach {output inst pins function} $assignment {
  $inst setDoNotTouch 0
  foreach {pin signal} $pins {
    set iterm [$inst findITerm $pin]
    set tie [$iterm getNet]
    $tie setDoNotTouch 0
    dict set touched_ties [$tie getName] $tie
    $iterm disconnect
    $iterm connect [dict get $signals $signal]
    dict lappend loads_added $signal $iterm
  }
  set output_pin [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  $output_pin connect [dict get $signals $output]
  $inst setDoNotTouch 1
}
dict for {name tie} $touched_ties {
  $tie setDoNotTouch 1
}
foreach {register signal} $register_inputs {
  set iterm [$register findITerm D]
  $iterm disconnect
  $iterm connect [dict get $signals $signal]
}

# ECO nets
# New nets, the registers' old D nets and the touched tie nets are routed
# afresh, and must not have used Metal4 and above. A net that only gains
# spare loads keeps its wires and is extended to them.
proc upper_layers {net} {
  return [lmap layer [dict keys [wire_layers $net]] {expr {$layer in {Metal1 Via1 Metal2 Via2 Metal3} ? [continue] : $layer}}]
}
set rerouted {}
foreach {output inst pins function} $assignment {
  lappend rerouted [dict get $signals $output]
}
foreach name {expect_next kept_next ready_next} {
  lappend rerouted [dict get $signals $name]
}
lappend rerouted {*}[dict values $touched_ties]
set net_file [open $out/reports/eco_nets.txt w]
foreach net [lsort -unique $rerouted] {
  set upper [upper_layers $net]
  if {[llength $upper]} {
    error "ECO map: [$net getName] is to be routed again but has wires on $upper"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $net_file "reroute [$net getName]"
}
set extended {}
dict for {signal iterms} $loads_added {
  set net [dict get $signals $signal]
  if {$net in $rerouted} continue
  puts $net_file "extend [$net getName] [join [lmap iterm $iterms {format "%s %s" [[$iterm getInst] getName] [[$iterm getMTerm] getName]}] { }]"
  lappend extended $net
}
close $net_file

# Mapping report
set report [open $out/reports/eco_mapping.txt w]
puts $report [format "%d nets with setup slack below %.2f ns held with a margin" [llength [lsort -unique $critical]] $critical_slack]
puts $report [format "spare gates passed over for pins, or pins on their ties, under other nets' Metal2: %s" [expr {[llength $blocked] ? [join $blocked] : "none"}]]
puts $report [format "port stage %s, registers' centre %.2f %.2f um" $stage [expr {double($stage_x) / $dbu}] [expr {double($stage_y) / $dbu}]]
foreach entry $chosen {
  lassign $entry distance island x y
  puts $report [format "island %s at %.2f %.2f um, %.1f um from the port stage" $island \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double($distance) / $dbu}]]
}
puts $report ""
puts $report [format "%-20s %-16s %-8s %-32s %s" spare cell function inputs output]
foreach {output inst pins function} $assignment {
  set inputs [join [lmap {pin signal} $pins {format "%s=%s" $pin [plain_name [[dict get $signals $signal] getName]]}] " "]
  puts $report [format "%-20s %-16s %-8s %-32s %s" [$inst getName] [[$inst getMaster] getName] $function $inputs $output]
}
puts $report ""
foreach {register signal} $register_inputs {
  puts $report [format "%s D: %s" [plain_name [$register getName]] $signal]
}
puts $report ""
foreach {name} {expect_next kept_next ready_next} {
  set net [dict get $signals $name]
  puts $report [format "old D net %s keeps %d pins" [plain_name [$net getName]] [llength [$net getITerms]]]
}
foreach net $extended {
  puts $report [format "extended %s" [plain_name [$net getName]]]
}
close $report
puts [exec cat $out/reports/eco_mapping.txt]

write_db $out/5_eco_mapped.odb
write_def $out/5_eco_mapped.def
