# A delivered SDC must stand alone. Read in OpenSTA on the level's final
# netlist without sign-off's helper, it must read with no message, constrain
# every port and give the slacks of the session that wrote it.
source flow/scripts/kit.tcl
set level $::env(FLOW_LEVEL)
set constraints $::env(HANDOFF_FILE)
set sdc_corner $::env(HANDOFF_CORNER)
set sram RM_IHPSG13_1P_1024x16_c2_bm_bist

# The slack of a group may differ by the rounding of the written delays (0.1
# ps) and the reading of the netlist from Verilog instead of the database.
set tolerance 0.0005

set faults {}

# Text
set source_file [open $constraints]
set text [read $source_file]
close $source_file
set line_number 0
set reference [dict create]
foreach line [split $text \n] {
  incr line_number
  if {[regexp {^\s*source\M} $line]} {
    lappend faults "line $line_number sources a file: $line"
  }
  if {[regexp {^#\s+slack\s+(setup|hold)\s+(all|inputs|outputs)\s+(\S+)\s+(-?[0-9.]+)$} $line -> check scope group slack]} {
    dict set reference "$check $scope $group" $slack
  }
}
if {![dict size $reference]} {
  lappend faults "$constraints gives no slack of the session that wrote it"
}

# Design
read_liberty $cell_lib($sdc_corner)
if {$level eq "dinant_hcu"} {
  read_liberty $::env(FLOW_KIT)/${sram}_$sram_corner($sdc_corner).lib
  read_liberty $::env(HANDOFF_LANE_MODEL)
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $level

# Reader
# Every message of the reader is a fault, so its output is kept apart.
sta::redirect_string_begin
set read_failed [catch {read_sdc $constraints} read_error]
set messages [sta::redirect_string_end]
if {$read_failed} {
  lappend faults "read_sdc failed: $read_error"
}
foreach line [split $messages \n] {
  if {[string trim $line] ne ""} {
    lappend faults "read_sdc: $line"
  }
}
# The parasitics follow the constraints, so that the loads are timed with them.
read_spef $::env(HANDOFF_SPEF)

# Ports
sta::with_output_to_variable unconstrained {check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints}
foreach line [split $unconstrained \n] {
  if {[string trim $line] ne ""} {
    lappend faults "unconstrained: [string trim $line]"
  }
}

# Slack of each path group
source flow/handoff/slack_groups.tcl
set timed [slack_groups]
foreach key [lsort [concat [dict keys $reference] [dict keys $timed]]] {
  if {[info exists seen($key)]} continue
  set seen($key) 1
  if {![dict exists $timed $key]} {
    lappend faults "slack $key: [dict get $reference $key] ns when written, not timed here"
  } elseif {![dict exists $reference $key]} {
    lappend faults "slack $key: [dict get $timed $key] ns here, not timed when written"
  } else {
    set written [dict get $reference $key]
    set found [dict get $timed $key]
    set passed [expr {abs($found - $written) <= $tolerance}]
    puts [format "%s slack %-30s %9.4f ns, %9.4f ns when written" [expr {$passed ? "pass" : "fail"}] $key $found $written]
    if {!$passed} {
      lappend faults [format "slack %s %.4f ns against %.4f ns when written (tolerance %.4f ns)" $key $found $written $tolerance]
    }
  }
}

if {[llength $faults]} {
  puts [join [lrange $faults 0 19] \n]
  puts "SDC CHECK FAIL $constraints: [llength $faults] faults"
  exit 1
}
puts "SDC CHECK PASS $constraints: read with no message, every port constrained, [dict size $timed] path groups within $tolerance ns"
