# Output load budgets into a lane timing model
# The lane outputs that drive the top's wiring carry their SDC load as the
# model's max_capacitance, so that the top's repair keeps each of those nets
# within the lane's budget and the top's sign-off checks it. Outputs loaded
# with 20 fF or less, the record outputs, carry none (Dinant-HCU
# specification, Partition budgets). The lane's views for the top do the
# same in flow/views.tcl.
proc add_output_load_limits {model sdc} {
  set limits {}
  set sdc_file [open $sdc]
  foreach line [split [read $sdc_file] \n] {
    if {[regexp {^set_load\s+([0-9.]+)\s+\[get_ports\s+\{([^\}]*)\}\]} $line -> value names] && $value > 0.020} {
      foreach port [get_ports $names] {
        dict set limits [get_name $port] $value
      }
    }
  }
  close $sdc_file
  if {![dict size $limits]} {
    error "$sdc: no output load above 20 fF"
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
}
