# Worst slack of each path group, over all paths, from the inputs and to the
# outputs, as {"check scope group" slack} with the group's spaces made "_"
proc slack_groups {} {
  set slacks [dict create]
  foreach {check path_delay} {setup max hold min} {
    foreach {scope filter} [list all {} inputs [list -from [all_inputs -no_clocks]] outputs [list -to [all_outputs]]] {
      sta::with_output_to_variable text \
        [list report_checks -path_delay $path_delay {*}$filter -format slack_only -digits 4]
      foreach line [split $text \n] {
        if {[regexp {^(\S.*\S)\s+(-?[0-9.]+)$} $line -> group slack]} {
          dict set slacks "$check $scope [string map {" " _} $group]" $slack
        }
      }
    }
  }
  return $slacks
}
