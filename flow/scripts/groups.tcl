# Groups of nearby pins, for clock leaves and ties
# The set is halved along the longer side of its spread until each part holds
# at most limit points, so that the groups are of equal size within one and
# each is compact. A part whose spread (half perimeter, in database units)
# is over max_span is halved too. A point is {item x y}, in database units.

proc split_points {points limit {max_span Inf}} {
  set count [llength $points]
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$count <= 1 || ($count <= $limit && $spread_x + $spread_y <= $max_span)} {
    return [list $points]
  }
  set groups [expr {max(2, int(ceil(double($count) / $limit)))}]
  set first_groups [expr {$groups / 2}]
  set first_count [expr {int(round(double($count) * $first_groups / $groups))}]
  set points [lsort -integer -index [expr {$spread_x >= $spread_y ? 1 : 2}] $points]
  return [concat [split_points [lrange $points 0 $first_count-1] $limit $max_span] \
    [split_points [lrange $points $first_count end] $limit $max_span]]
}
