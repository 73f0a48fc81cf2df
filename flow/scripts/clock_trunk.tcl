# Hand-placed clock buffers for the top's clk_core trunk and lane branches
#
# Each buffer is placed at a point in microns, then legalized with the rest and
# fixed there, so that neither the tree builder nor the legalizer moves it.
# The nets between these buffers are listed to no tree build, so they keep
# the buffers placed here and nothing else.

proc trunk_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  $net setSigType CLOCK
  return $net
}

# One buffer at (x, y) um, from input_net to a new net of its own name
proc trunk_buffer {name master x y input_net} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "trunk buffer $name: no cell $master"
  }
  set inst [odb::dbInst_create $block $cell $name]
  set width [expr {[$cell getWidth] / double($dbu)}]
  set height [expr {[$cell getHeight] / double($dbu)}]
  $inst setLocation [expr {round(($x - $width / 2) * $dbu)}] [expr {round(($y - $height / 2) * $dbu)}]
  $inst setPlacementStatus PLACED
  set output_net [trunk_net ${name}_out]
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $output_net
  lappend ::trunk_buffers $inst
  return $output_net
}

# Buffers every step um along a straight line from (x0, y0) to (x1, y1),
# the last one at the far end. Returns the net of the last buffer.
proc trunk_line {prefix master x0 y0 x1 y1 step input_net} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(1, int(ceil($length / $step - 1e-6)))}]
  set net $input_net
  for {set i 1} {$i <= $count} {incr i} {
    set fraction [expr {double($i) / $count}]
    set net [trunk_buffer ${prefix}_$i $master [expr {$x0 + $fraction * ($x1 - $x0)}] \
      [expr {$y0 + $fraction * ($y1 - $y0)}] $net]
  }
  return $net
}

# Centre of an instance terminal's pin, in um
proc iterm_centre {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Legalize with the trunk buffers free, then fix them where they landed
proc fix_trunk_buffers {} {
  foreach inst $::trunk_buffers {
    $inst setPlacementStatus FIRM
  }
}
