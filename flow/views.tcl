# Lane views for the top: the abstract, or the timing model at one corner
# A timing model is written in a session that has only its own corner, since
# with several corners every model takes the slow clock-to-output. From the
# final database, the model carries the built tree's latency and the
# extracted parasitics; from an earlier one, placement estimates.
set stage_input $::env(FLOW_INPUT)
set view $::env(FLOW_VIEW)
if {$view ne "lef"} {
  set view_corner $view
}

# Once the tree is built, the clocks are propagated, so that every arc of the
# model counts from the lane's clock pin through the lane's own tree.
if {![string match {[123]_*} $stage_input]} {
  set ::clock_tree_built 1
}
source flow/scripts/load.tcl
file mkdir $out/views

if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $out/views/$level.lef
} else {
  if {$stage_input eq "6_final.odb"} {
    # The final stage writes the slow and fast corners' own SPEF; the
    # typical corner is the nominal extraction.
    read_spef [expr {$view eq "typ" ? "$out/6_final.spef" : "$out/6_final_$view.spef"}]
  } else {
    estimate_parasitics -placement
  }
  set model $out/views/${level}_$view.lib
  write_timing_model -library_name ${level}_$view -cell_name $level $model

  # Output load budgets
  # The outputs that drive the top's wiring carry their SDC load as the
  # view's max_capacitance, so that the top's repair keeps each of those nets
  # within the lane's budget and the top's sign-off checks it. The record
  # outputs, loaded with 20 fF as at the top's ports, carry none: the top
  # joins them to its ports over the north margin alone, which the boundary
  # check holds (flow/handoff/boundaries.py).
  set limits {}
  set sdc_file [open constraints/$level.sdc]
  foreach line [split [read $sdc_file] \n] {
    if {[regexp {^set_load\s+([0-9.]+)\s+\[get_ports\s+\{([^\}]*)\}\]} $line -> value names] && $value > 0.020} {
      foreach port [get_ports $names] {
        dict set limits [get_name $port] $value
      }
    }
  }
  close $sdc_file
  if {![dict size $limits]} {
    error "constraints/$level.sdc: no output load above 20 fF"
  }
  set model_file [open $model]
  set text [read $model_file]
  close $model_file
  dict for {port value} $limits {
    set pattern "(pin\\(\"[string map {[ \\[ ] \\]} $port]\"\\) \\\u007b\\s*direction : output;)"
    if {[regsub $pattern $text "\\1\n      max_capacitance : $value;" text] != 1} {
      error "$model: output pin $port not found once"
    }
  }
  set model_file [open $model w]
  puts -nonewline $model_file $text
  close $model_file

  # The lane's published clock latencies, the mean arrival at its registers
  # at the slow corner for each clock, which the top's trees balance to
  if {$view eq "slow" && [info exists ::clock_tree_built]} {
    set latency_file [open $out/views/${level}_latency.txt w]
    foreach clock {clk_core clk_ring} {
      puts $latency_file [format "%-9s slow  published latency %.3f ns  from %s" \
        $clock [mean_clock_arrival $clock slow] $stage_input]
    }
    close $latency_file
  }

  # Before the clock tree is built, the model's clock tree latency is that of
  # an unbuffered net to every flop, several nanoseconds. It is set to zero,
  # as for an ideal clock.
  if {[string match {[123]_*} $stage_input]} {
    set model_file [open $model]
    set text [read $model_file]
    close $model_file
    regsub -all {(timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[^"]*} $text {\10} text
    regsub -all {(_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("0"\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[^"]*} $text {\10} text
    set model_file [open $model w]
    puts -nonewline $model_file $text
    close $model_file
  }
}
