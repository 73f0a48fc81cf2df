#!/usr/bin/env tclsh
# Flat timing of dinant_hcu with the netlists and parasitics of both levels

package require json::write

set build build
set out build/flat
set development 0
set damage ""
set threads 4
while {[llength $argv]} {
  set argv [lassign $argv option]
  switch -- $option {
    -build {set argv [lassign $argv build]}
    -out {set argv [lassign $argv out]}
    -development {set development 1}
    -damage {set argv [lassign $argv damage]}
    -threads {set argv [lassign $argv threads]}
    default {
      puts stderr "usage: flat_timing.tcl \[-build DIR\] \[-out DIR\] \[-development\] \[-damage FILE.tcl\] \[-threads N\]"
      exit 2
    }
  }
}

# Budgets from the Dinant-HCU specification, Clocking, in ns
set insertion_limit 5.1
set skew_limit 0.6
set spread_limit 0.3
set lane_pin_limit 0.1

# Banks in the top
set bank_count 16

set modes {func shift}
set corners {slow fast}
set checks {}
set failed 0
set inputs [dict create]
set port_register_file ""
set port_register_count 0
set figures [dict create]
set summary [dict create]

proc judge {passed name value {limit ""}} {
  global checks failed
  lappend checks [list $passed $name $value $limit]
  set line [format "%s %-38s %s" [expr {$passed ? "pass" : "fail"}] $name $value]
  if {$limit ne ""} {
    append line "  (limit $limit)"
  }
  puts $line
  if {!$passed} {
    set failed 1
  }
}

proc note {name value} {
  global checks
  lappend checks [list note $name $value ""]
  puts [format "note %-38s %s" $name $value]
}

proc figure {mode corner args} {
  global figures
  if {![dict exists $figures $mode $corner {*}$args]} {
    return ""
  }
  return [dict get $figures $mode $corner {*}$args]
}

# The report is written on every exit, with what the run got to.
proc finish {} {
  uplevel #0 {source scripts/flat_timing/flat_report.tcl}
  exit $::failed
}

proc file_ready {file} {
  return [expr {[file isfile $file] && [file size $file] > 0}]
}

# Old results go first, so that a crash never leaves an earlier verdict.
file mkdir $out
foreach name {flat_timing.txt flat_timing.json func_slow func_fast shift_slow shift_fast} {
  file delete -force $out/$name
}

# Tools and kit
foreach tool {openroad sta sed} {
  judge [expr {[auto_execok $tool] ne ""}] "tool $tool" [expr {[auto_execok $tool] ne "" ? "found" : "not installed"}]
}
judge [info exists env(FLOW_HOME)] "FLOW_HOME" [expr {[info exists env(FLOW_HOME)] ? $env(FLOW_HOME) : "not set"}]
if {$damage ne ""} {
  judge [file_ready $damage] "damage" $damage
}
if {$failed} {
  finish
}
source flow/scripts/kit.tcl

# Bank views
# The kit gives the banks' output max_capacitance in farads under a picofarad
# unit, so the run reads copies with it in picofarads, as the flow does.
set sram RM_IHPSG13_1P_1024x16_c2_bm_bist
file mkdir $out/kit
foreach corner $corners {
  set source $platform_dir/lib/${sram}_$sram_corner($corner).lib
  set copy $out/kit/${sram}_$sram_corner($corner).lib
  if {![file_ready $source]} {
    judge 0 "bank view $corner" "missing $source"
    continue
  }
  exec sed -E {s/max_capacitance( *): *"6\.4e-14"/max_capacitance\1: 0.064/} $source > $copy
  set view [open $copy]
  set wrong [regexp {max_capacitance *: *"[0-9.]+e-[0-9]+"} [read $view]]
  close $view
  judge [expr {!$wrong}] "bank view $corner" [expr {$wrong ? "capacitance limit still in farads" : $copy}]
}

# Level inputs
# A sign-off run reads each level's final netlist and SPEF, a corner's own
# SPEF (6_final_slow.spef) where the level has one. A development run takes a
# level's final files where they all exist, and otherwise writes the netlist
# and placement-estimated parasitics of its latest database.
proc openroad_session {level input views estimate} {
  global build out threads env
  file delete -force $views
  file mkdir $views
  set env(FLOW_LEVEL) $level
  set env(FLOW_OUT) $build/$level
  set env(FLOW_THREADS) $threads
  set env(FLOW_LANE) $build/hcu_lane
  set env(FLOW_KIT) $out/kit
  set env(FLAT_INPUT) $input
  set env(FLAT_VIEWS) $views
  if {$estimate} {
    set env(FLAT_ESTIMATE) 1
  } else {
    unset -nocomplain env(FLAT_ESTIMATE)
  }
  set log $views/openroad.log
  set passed [expr {![catch {exec openroad -no_init -no_splash -exit scripts/flat_timing/level_views.tcl >& $log}]}]
  judge $passed "$level views from $input" [expr {$passed ? $views : "openroad failed, see $log"}]
  return $passed
}

foreach level {dinant_hcu hcu_lane} {
  set folder $build/$level
  set final [list $folder/6_final.v]
  foreach corner $corners {
    set spef($corner) $folder/6_final_$corner.spef
    if {![file_ready $spef($corner)]} {
      set spef($corner) $folder/6_final.spef
    }
    if {$spef($corner) ni $final} {
      lappend final $spef($corner)
    }
  }
  if {$level eq "hcu_lane"} {
    lappend final $folder/6_final.odb
  }
  set missing [lmap file $final {expr {[file_ready $file] ? [continue] : $file}}]
  if {![llength $missing]} {
    dict set inputs $level kind final
    dict set inputs $level source "final netlist and extracted parasitics of $folder"
    dict set inputs $level database 6_final.odb
    dict set inputs $level netlist $folder/6_final.v
    foreach corner $corners {
      dict set inputs $level spef $corner $spef($corner)
    }
    judge 1 "$level final files" "[join $final {, }]"
  } elseif {!$development} {
    judge 0 "$level final files" "missing [join $missing {, }]"
    continue
  } else {
    set database ""
    foreach stage {6_final 5_route 4_cts 3_place} {
      if {[file_ready $folder/$stage.odb]} {
        set database $stage.odb
        break
      }
    }
    if {$database eq ""} {
      judge 0 "$level database" "no placed database in $folder"
      continue
    }
    set views $out/development/$level
    if {![openroad_session $level $database $views 1]} continue
    set written [list $views/$level.v]
    foreach corner $corners {
      lappend written $views/${level}_$corner.spef
    }
    set missing [lmap file $written {expr {[file_ready $file] ? [continue] : $file}}]
    if {[llength $missing]} {
      judge 0 "$level development views" "missing [join $missing {, }]"
      continue
    }
    dict set inputs $level kind estimate
    dict set inputs $level source "netlist and placement-estimated parasitics of $folder/$database (development)"
    dict set inputs $level database $database
    dict set inputs $level netlist $views/$level.v
    foreach corner $corners {
      dict set inputs $level spef $corner $views/${level}_$corner.spef
    }
  }
}

# Lane port registers, by the flow's rule on the lane's database
if {[dict exists $inputs hcu_lane]} {
  set database [dict get $inputs hcu_lane database]
  if {[dict get $inputs hcu_lane kind] eq "final"} {
    set views $out/lane
    if {[openroad_session hcu_lane $database $views 0]} {
      set port_register_file $views/port_registers.txt
    }
  } else {
    set port_register_file $out/development/hcu_lane/port_registers.txt
  }
  if {$port_register_file ne ""} {
    set names [open $port_register_file]
    foreach line [split [read $names] \n] {
      if {$line ne "" && ![string match #* $line]} {
        incr port_register_count
      }
    }
    close $names
    judge [expr {$port_register_count > 0}] "lane port registers" "$port_register_count in $build/hcu_lane/$database"
  }
}
if {$failed} {
  finish
}

# Sessions
# One sta session for each mode and corner, on one thread each.
set queue {}
foreach mode $modes {
  foreach corner $corners {
    lappend queue [list $mode $corner]
  }
}
set running 0
set session_status [dict create]

proc launch {} {
  global queue running threads out inputs port_register_file damage env
  while {$running < $threads && [llength $queue]} {
    set queue [lassign $queue session]
    lassign $session mode corner
    set env(FLAT_MODE) $mode
    set env(FLAT_CORNER) $corner
    set env(FLAT_OUT) $out/${mode}_$corner
    set env(FLAT_THREADS) 1
    set env(FLAT_KIT) $out/kit
    set env(FLAT_TOP_NETLIST) [dict get $inputs dinant_hcu netlist]
    set env(FLAT_TOP_SPEF) [dict get $inputs dinant_hcu spef $corner]
    set env(FLAT_LANE_NETLIST) [dict get $inputs hcu_lane netlist]
    set env(FLAT_LANE_SPEF) [dict get $inputs hcu_lane spef $corner]
    set env(FLAT_PORT_REGISTERS) $port_register_file
    if {$damage ne ""} {
      set env(FLAT_DAMAGE) $damage
    }
    file mkdir $out/${mode}_$corner
    set log [open $out/${mode}_$corner/sta.log w]
    set channel [open |[list sta -no_init -no_splash -threads 1 -exit scripts/flat_timing/flat_session.tcl 2>@1] r]
    fconfigure $channel -blocking 0
    fileevent $channel readable [list session_output $mode $corner $channel $log]
    incr running
    puts "started $mode $corner"
  }
}

proc session_output {mode corner channel log} {
  global running session_status
  puts -nonewline $log [read $channel]
  if {![eof $channel]} return
  close $log
  fconfigure $channel -blocking 1
  set status [catch {close $channel}]
  dict set session_status $mode $corner $status
  incr running -1
  launch
  if {!$running} {
    set ::sessions_done 1
  }
}

launch
vwait sessions_done

# Session reports
# Every line of the three reports must be read, and every figure found.
proc parse_session {mode corner} {
  global out figures
  set folder $out/${mode}_$corner
  set unread {}
  if {![file isfile $folder/check_setup.txt]} {
    lappend unread "check_setup.txt missing"
  }
  foreach report {annotation slack clock} {
    if {![file_ready $folder/$report.txt]} {
      lappend unread "$report.txt missing"
      continue
    }
    set channel [open $folder/$report.txt]
    set lines [split [string trimright [read $channel] \n] \n]
    close $channel
    foreach line $lines {
      if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
        dict set figures $mode $corner unannotated_drivers $count
      } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
        dict set figures $mode $corner partially_unannotated_drivers $count
      } elseif {[regexp {^(unannotated|partial) (\S+) (\d+)$} $line -> kind scope count]} {
        dict set figures $mode $corner $kind $scope $count
      } elseif {[regexp {^worst slack (max|min) (-?\d+\.\d+)$} $line -> side value]} {
        dict set figures $mode $corner [dict get {max setup_slack min hold_slack} $side] $value
      } elseif {[regexp {^tns (max|min) (-?\d+\.\d+)$} $line -> side value]} {
        dict set figures $mode $corner [dict get {max setup_tns min hold_tns} $side] $value
      } elseif {[regexp {^sinks (\S+) (\d+) banks (\d+) of (\d+)$} $line -> clock count banks all_banks]} {
        dict set figures $mode $corner clocks $clock sinks $count
        dict set figures $mode $corner clocks $clock banks $banks
        dict set figures $mode $corner bank_instances $all_banks
      } elseif {[regexp {^insertion (\S+) (\d+\.\d+) (\S+)$} $line -> clock value pin]} {
        dict set figures $mode $corner clocks $clock insertion [list $value $pin]
      } elseif {[regexp {^arrival (\S+) (\S+) (\d+) (-?\d+\.\d+) (-?\d+\.\d+) (\S+) (\S+)$} $line -> clock scope count low high low_pin high_pin]} {
        dict set figures $mode $corner clocks $clock arrival $scope [list $count $low $high $low_pin $high_pin]
      } elseif {[regexp {^port_registers (\S+) (\S+) 0$} $line -> clock lane]} {
        dict set figures $mode $corner clocks $clock port_registers $lane {0}
      } elseif {[regexp {^port_registers (\S+) (\S+) (\d+) (-?\d+\.\d+) (-?\d+\.\d+) (\S+) (\S+)$} $line -> clock lane count low high low_pin high_pin]} {
        dict set figures $mode $corner clocks $clock port_registers $lane [list $count $low $high $low_pin $high_pin]
      } elseif {[regexp {^lane_pin (\S+) (\S+) (\d+) (-?\d+\.\d+) (-?\d+\.\d+) (\S+) (\S+)$} $line -> clock lane count low high low_pin high_pin]} {
        dict set figures $mode $corner clocks $clock lane_pin $lane [list $count $low $high $low_pin $high_pin]
      } else {
        lappend unread "$report.txt: $line"
      }
    }
  }
  return $unread
}

foreach mode $modes {
  foreach corner $corners {
    set session "$mode $corner"
    set status [dict get $session_status $mode $corner]
    judge [expr {!$status}] "session $session" [expr {$status ? "sta failed, see $out/${mode}_$corner/sta.log" : "completed"}]
    if {$status} continue

    # Warnings
    # A SPEF warning names a net or pin that the netlist does not have.
    set channel [open $out/${mode}_$corner/sta.log]
    set warnings [lsearch -all -inline -regexp [split [read $channel] \n] {^Warning}]
    close $channel
    set spef_warnings [lsearch -all -inline -regexp $warnings {\.spef line}]
    judge [expr {![llength $spef_warnings]}] "spef warnings $session" \
      [expr {[llength $spef_warnings] ? "[llength $spef_warnings], first: [lindex $spef_warnings 0]" : "none"}]
    if {[llength $warnings] > [llength $spef_warnings]} {
      set others [lsearch -all -inline -not -regexp $warnings {\.spef line}]
      note "warnings $session" "[llength $others] other warnings, first: [lindex $others 0]"
    }

    set unread [parse_session $mode $corner]
    judge [expr {![llength $unread]}] "reports $session" \
      [expr {[llength $unread] ? "[llength $unread] lines not read, first: [join [lrange $unread 0 2] {; }]" : "read"}]
    if {[llength $unread]} continue

    # Annotation
    # The session names the lanes it found in the top netlist.
    set lanes [lsort [lsearch -all -inline -not -regexp [dict keys [figure $mode $corner unannotated]] {^(top|floating)$}]]
    judge [expr {[llength $lanes] == 4}] "lanes $session" "[llength $lanes] hcu_lane instances: $lanes"
    if {[llength $lanes] != 4} continue
    set scopes [concat top $lanes]
    set missing 0
    foreach kind {unannotated partial} {
      foreach scope [concat $scopes floating] {
        if {[figure $mode $corner $kind $scope] eq ""} {
          judge 0 "annotation $session $scope" "no $kind count in annotation.txt"
          set missing 1
        }
      }
    }
    if {$missing} continue
    foreach scope $scopes {
      set count [figure $mode $corner unannotated $scope]
      set partial [figure $mode $corner partial $scope]
      judge [expr {$count == 0 && $partial == 0}] "annotation $session $scope" \
        "$count drivers without parasitics, $partial with some loads left out"
    }
    foreach {kind total} {unannotated unannotated_drivers partial partially_unannotated_drivers} {
      set found [figure $mode $corner $total]
      set listed [tcl::mathop::+ {*}[lmap scope [concat $scopes floating] {figure $mode $corner $kind $scope}]]
      judge [expr {$found ne "" && $found == $listed}] "annotation $session $kind listing" \
        "$found found, $listed listed, [figure $mode $corner $kind floating] of them without loads"
    }

    # Constraints
    # check_setup lists unconstrained endpoints, unclocked registers and loops.
    set channel [open $out/${mode}_$corner/check_setup.txt]
    set warnings [lsearch -all -inline -not [split [read $channel] \n] {}]
    close $channel
    judge [expr {![llength $warnings]}] "constrained $session" \
      [expr {[llength $warnings] ? "check_setup: [lindex $warnings 0]" : "check_setup clean"}]

    # Slack
    foreach check {setup hold} {
      set slack [figure $mode $corner ${check}_slack]
      judge [expr {$slack ne "" && $slack >= 0.0}] "$check $session" [expr {$slack eq "" ? "no slack reported" : "$slack ns"}] "0 ns"
    }

    # Banks
    set banks 0
    foreach clock [dict keys [figure $mode $corner clocks]] {
      incr banks [figure $mode $corner clocks $clock banks]
    }
    set instances [figure $mode $corner bank_instances]
    judge [expr {$instances == $bank_count && $banks == $bank_count}] "banks $session" "$banks bank clock pins timed of $instances banks"

    # Clocks
    set found_port_registers 0
    foreach clock {clk_core clk_ring} {
      set all [figure $mode $corner clocks $clock arrival all]
      set insertion [figure $mode $corner clocks $clock insertion]
      if {![llength $all] || ![llength $insertion]} {
        judge 0 "clock $clock $session" "no register arrivals"
        continue
      }
      lassign $insertion insertion insertion_pin
      if {$corner eq "slow"} {
        judge [expr {$insertion <= $insertion_limit}] "insertion $clock $session" "$insertion ns at $insertion_pin" "$insertion_limit ns"
      }
      lassign $all count low high low_pin high_pin
      set skew [format %.4f [expr {$high - $low}]]
      judge [expr {$skew <= $skew_limit}] "skew $clock $session" "$skew ns, $count sinks from $low_pin to $high_pin" "$skew_limit ns"
      dict set summary $mode $corner $clock insertion $insertion
      dict set summary $mode $corner $clock insertion_pin $insertion_pin
      dict set summary $mode $corner $clock skew $skew

      # Lanes
      set lows {}
      set highs {}
      set pins {}
      foreach lane $lanes {
        set ports [figure $mode $corner clocks $clock port_registers $lane]
        set pin [figure $mode $corner clocks $clock lane_pin $lane]
        set sinks [figure $mode $corner clocks $clock arrival $lane]
        if {![llength $ports] || ![llength $pin] || ![llength $sinks]} {
          judge 0 "lane $lane $clock $session" "no sink, port-register or clock pin figures"
          continue
        }
        incr found_port_registers [lindex $ports 0]
        if {[lindex $ports 0] > 0} {
          lappend lows [lindex $ports 1]
          lappend highs [lindex $ports 2]
          dict set summary $mode $corner $clock lanes $lane port_registers [lrange $ports 0 2]
        }
        lappend pins [lindex $pin 1]
        dict set summary $mode $corner $clock lanes $lane pin [lindex $pin 1]
        dict set summary $mode $corner $clock lanes $lane sinks [lrange $sinks 0 2]
      }
      if {[llength $lows]} {
        set spread [format %.4f [expr {[tcl::mathfunc::max {*}$highs] - [tcl::mathfunc::min {*}$lows]}]]
        judge [expr {$spread <= $spread_limit}] "port_register_spread $clock $session" "$spread ns" "$spread_limit ns"
        dict set summary $mode $corner $clock port_register_spread $spread
      }
      if {[llength $pins] == [llength $lanes]} {
        set pin_spread [format %.4f [expr {[tcl::mathfunc::max {*}$pins] - [tcl::mathfunc::min {*}$pins]}]]
        judge [expr {$pin_spread <= $lane_pin_limit}] "lane_pins $clock $session" "$pin_spread ns" "$lane_pin_limit ns"
        dict set summary $mode $corner $clock lane_pin_spread $pin_spread
      }
      set top [figure $mode $corner clocks $clock arrival top]
      if {[llength $top]} {
        dict set summary $mode $corner $clock top_sinks [lrange $top 0 2]
      }
    }
    set expected [expr {[llength $lanes] * $port_register_count}]
    judge [expr {$found_port_registers == $expected}] "port registers $session" "$found_port_registers timed of $expected named"
  }
}

finish
