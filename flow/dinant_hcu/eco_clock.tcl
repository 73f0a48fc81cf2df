# dinant_hcu clock branches on the extracted parasitics
# The clock-tree stage delays each branch to the lane flops on placement
# estimates. Extracted, the branches drifted apart: the channel's registers
# came 0.34 ns after the band's and the port registers 0.45 ns after, a top
# skew of 0.70 ns at the slow corner (regions trial, run top_regions). Here
# the lane pins of each clock are brought together first. Then each
# branch's delay cells take the sizes that bring its mean arrival nearest the
# lane flops', and a branch still early by more than a cell's step gets one
# more cell. The ECO then places the changed cells and routes
# their nets again like any other change.
source flow/scripts/clock_balance.tcl
source flow/scripts/port_registers.tcl
source flow/scripts/clock_trunk.tcl

set figures_file [open $::env(FLOW_LANE)/views/hcu_lane_latency.txt]
set figures [read $figures_file]
close $figures_file
if {![regexp {clk_core\s+slow\s+published latency\s+([0-9.]+) ns} $figures -> lane_latency]
    || ![regexp {clk_ring\s+slow\s+published latency\s+([0-9.]+) ns} $figures -> lane_ring_latency]} {
  error "no published lane latency in $::env(FLOW_LANE)/views/hcu_lane_latency.txt"
}

# Sinks of each branch
set dbu [$block getDbUnitsPerMicron]
set upper_row_bottom 1e9
set lane_core_pins {}
set lane_ring_pins {}
set bank_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $sram} {
    lappend bank_pins [$inst getName]/A_CLK
    if {[$inst getOrient] ne "MX"} {
      set upper_row_bottom [expr {min($upper_row_bottom, [[$inst getBBox] yMin] / double($dbu))}]
    }
  } elseif {$master eq "hcu_lane"} {
    lappend lane_core_pins [$inst getName]/clk_core
    lappend lane_ring_pins [$inst getName]/clk_ring
  }
}
set port_names [dict create]
foreach inst [port_registers] {
  dict set port_names [$inst getName] 1
}
set band_pins {}
set channel_pins {}
set port_pins {}
set ring_pins {}
set registers [::clock_arrival::latencies [::clock_arrival::macros]]
dict for {pin corners} [dict get $registers clk_core] {
  set iterm [sta::sta_to_db_pin $pin]
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  if {[dict exists $port_names [[$iterm getInst] getName]]} {
    lappend port_pins $name
  } elseif {[lindex [iterm_centre $iterm] 1] < $upper_row_bottom} {
    lappend channel_pins $name
  } else {
    lappend band_pins $name
  }
}
dict for {pin corners} [dict get $registers clk_ring] {
  set iterm [sta::sta_to_db_pin $pin]
  lappend ring_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The timing is brought up to date once for all the pins, since after a cell
# swap each update took 27 ms.
proc mean_arrival {pins clock} {
  sta::worst_slack_cmd max
  set total 0.0
  foreach pin $pins {
    set vertex [lindex [[get_pins $pin] vertices] 0]
    set total [expr {$total + [dict get [::clock_arrival::at_vertex $vertex rise] $clock slow] * 1e9}]
  }
  return [expr {$total / [llength $pins]}]
}

# Lane pins
# The four lane branches are equal by construction, but extracted, the west
# lanes' clk_core pins came 0.10 ns after the east lanes' (0.1085 ns against
# the 0.1 ns share, flat timing of the regions trial). The last buffer of
# each lane branch takes the size, of the three largest, that leaves the
# four pins of each clock nearest to each other.
proc pin_arrivals {pins clock} {
  sta::worst_slack_cmd max
  return [lmap pin $pins {dict get [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise] $clock slow}]
}
proc spread {times} {
  return [expr {([tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]) * 1e9}]
}
# The route stage's first session runs this procedure too, under its own
# report name.
if {![info exists clock_report_name]} {
  set clock_report_name 5_eco_clock
}
set report [open $out/reports/$clock_report_name.txt w]
foreach {clock pins} [list clk_core $lane_core_pins clk_ring $lane_ring_pins] {
  set drivers {}
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin [get_pins $pin]]
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        lappend drivers [$other getInst]
      }
    }
  }
  if {[llength $drivers] != 4} {
    error "eco clock: $clock lane pins have [llength $drivers] drivers, not 4"
  }
  set sizes {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4}
  set before [spread [pin_arrivals $pins $clock]]
  set best [list [lmap inst $drivers {[$inst getMaster] getName}] $before]
  foreach a $sizes {
    foreach b $sizes {
      foreach c $sizes {
        foreach d $sizes {
          foreach inst $drivers cell [list $a $b $c $d] {
            $inst swapMaster [[ord::get_db] findMaster $cell]
          }
          set width [spread [pin_arrivals $pins $clock]]
          if {$width < [lindex $best 1] - 0.001} {
            set best [list [list $a $b $c $d] $width]
          }
        }
      }
    }
  }
  foreach inst $drivers cell [lindex $best 0] {
    $inst swapMaster [[ord::get_db] findMaster $cell]
  }
  set line [format "%-20s lane pins spread before %.3f ns  after %.3f ns  drivers %s" $clock $before \
    [spread [pin_arrivals $pins $clock]] [join [lindex $best 0] " "]]
  puts $line
  puts $report $line
}

set core_target [expr {[mean_arrival $lane_core_pins clk_core] + $lane_latency}]
set ring_target [expr {[mean_arrival $lane_ring_pins clk_ring] + $lane_ring_latency}]
set branches [list \
  clk_core_registers $band_pins clk_core $core_target \
  clk_core_channel $channel_pins clk_core $core_target \
  clk_core_banks $bank_pins clk_core $core_target \
  clk_core_ports $port_pins clk_core $core_target \
  clk_ring_registers $ring_pins clk_ring $ring_target]

# Sizes
# Each delay cell of a branch in turn takes the size that leaves the
# smallest gap, in two passes.
proc best_delay_cell {inst cells pins clock target} {
  set best {}
  foreach cell $cells {
    $inst swapMaster [[ord::get_db] findMaster $cell]
    set gap [expr {abs($target - [mean_arrival $pins $clock])}]
    if {![llength $best] || $gap < [lindex $best 1]} {
      set best [list $cell $gap]
    }
  }
  $inst swapMaster [[ord::get_db] findMaster [lindex $best 0]]
}
# A branch whose delay cells are all at their smallest can still come late:
# at global route on build 3 of run clean_build, the channel's came 0.29 ns
# after the lane flops, its last cell, a sg13g2_buf_4, driving the tree's
# roots 854 um away. The larger buffers let a cell drive such a wire faster.
set delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
foreach {branch pins clock target} $branches {
  if {![llength $pins]} {
    error "eco clock: branch $branch has no sinks"
  }
  set cells {}
  foreach inst [$block getInsts] {
    if {[string match ${branch}_delay* [$inst getName]]} {
      lappend cells $inst
    }
  }
  set before [mean_arrival $pins $clock]
  for {set pass 0} {$pass < 2} {incr pass} {
    foreach inst $cells {
      best_delay_cell $inst $delay_cells $pins $clock $target
    }
  }

  # One more cell for a branch still early by more than the smallest step
  set gap [expr {$target - [mean_arrival $pins $clock]}]
  if {$gap > 0.1} {
    set driver [$block findInst $branch]
    lassign [$driver getLocation] x y
    set name ${branch}_delay_eco
    set inst [sta::sta_to_db_inst [insert_buffer -buffer_cell sg13g2_buf_4 -net [[[$driver findITerm X] getNet] getName] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) - 6.0}]] -buffer_name $name -net_name ${name}_out]]
    [[$inst findITerm X] getNet] setSigType CLOCK
    best_delay_cell $inst $delay_cells $pins $clock $target
    lappend cells $inst
  }
  set after [mean_arrival $pins $clock]
  set line [format "%-20s %4d sinks  before %.3f ns  after %.3f ns  lane flops %.3f ns  cells %s" $branch \
    [llength $pins] $before $after $target [join [lmap inst $cells {[$inst getMaster] getName}] " "]]
  puts $line
  puts $report $line
}
close $report
