# Wire procedures of the lane ECO stage

# Decoder opcodes (odb::dbWireDecoder::OpCode)
array set wire_opcode {
  path 0 junction 1 short 2 vwire 3 point 4 point_ext 5 via 6 tech_via 7 rect 8 iterm 9 bterm 10 rule 11 end 12
}

# A name as the netlist and the reports print it
proc plain_name {name} {
  return [string map {\\ {}} $name]
}

# A net's wiring as a list of operations that replay_wire can write again:
# path LAYER TYPE, junction ID TYPE, point X Y, point_ext X Y EXT, via NAME,
# tech_via NAME, rect DX1 DY1 DX2 DY2, iterm INSTANCE PIN, bterm NAME,
# rule NAME, each with the id that the wire gives it.
proc wire_operations {wire} {
  global wire_opcode
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set operations {}
  while {[set opcode [$decoder next]] != $wire_opcode(end)} {
    set id [$decoder getJunctionId]
    switch -- $opcode \
      $wire_opcode(path) {
        lappend operations [list $id path [[$decoder getLayer] getName] [$decoder getWireType]]
      } $wire_opcode(junction) {
        lappend operations [list $id junction [$decoder getJunctionValue] [$decoder getWireType]]
      } $wire_opcode(point) {
        lappend operations [list $id point {*}[$decoder getPoint]]
      } $wire_opcode(point_ext) {
        lappend operations [list $id point_ext {*}[$decoder getPoint_ext]]
      } $wire_opcode(via) {
        lappend operations [list $id via [[$decoder getVia] getName]]
      } $wire_opcode(tech_via) {
        lappend operations [list $id tech_via [[$decoder getTechVia] getName]]
      } $wire_opcode(rect) {
        # The decoder's rectangle has no Tcl binding; its four offsets are
        # the wire's data from the operation on.
        lappend operations [list $id rect {*}[lmap offset {0 1 2 3} {$wire getData [expr {$id + $offset}]}]]
      } $wire_opcode(iterm) {
        set iterm [$decoder getITerm]
        lappend operations [list $id iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      } $wire_opcode(bterm) {
        lappend operations [list $id bterm [[$decoder getBTerm] getName]]
      } $wire_opcode(rule) {
        lappend operations [list $id rule [[$decoder getRule] getName]]
      } default {
        error "wire of [[$wire getNet] getName]: operation $opcode is not handled"
      }
  }
  return $operations
}

# Writes operations into a net's wire: a new wire, or with append set, more
# paths on the wire that the net has. Junctions are mapped to the ids that
# the encoder gives.
proc replay_wire {net operations append} {
  set block [$net getBlock]
  set tech [[$block getDb] getTech]
  set encoder [odb::dbWireEncoder]
  if {$append} {
    $encoder append [$net getWire]
  } else {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $encoder begin [odb::dbWire_create $net]
  }
  set ids [dict create]
  set count [llength $operations]
  for {set index 0} {$index < $count} {incr index} {
    set arguments [lassign [lindex $operations $index] id kind]
    set rule NULL
    if {$kind in {path junction}} {
      set next [lindex $operations [expr {$index + 1}]]
      if {[lindex $next 1] eq "rule"} {
        set rule [$block findNonDefaultRule [lindex $next 2]]
        if {$rule eq "NULL"} {
          error "no rule [lindex $next 2] for net [$net getName]"
        }
        incr index
      }
    }
    switch -- $kind {
      path {
        lassign $arguments layer_name type
        set layer [$tech findLayer $layer_name]
        if {$rule eq "NULL"} {
          $encoder newPath $layer $type
        } else {
          $encoder newPath $layer $type [$rule getLayerRule $layer]
        }
      }
      junction {
        lassign $arguments junction type
        $encoder newPath [dict get $ids $junction] $type
      }
      point {
        dict set ids $id [$encoder addPoint {*}$arguments]
      }
      point_ext {
        dict set ids $id [$encoder addPoint {*}$arguments]
      }
      via {
        set via [$block findVia [lindex $arguments 0]]
        if {$via eq "NULL"} {
          error "no block via [lindex $arguments 0] for net [$net getName]"
        }
        dict set ids $id [$encoder addVia $via]
      }
      tech_via {
        dict set ids $id [$encoder addTechVia [$tech findVia [lindex $arguments 0]]]
      }
      rect {
        $encoder addRect {*}$arguments
      }
      iterm {
        lassign $arguments inst_name pin_name
        $encoder addITerm [[$block findInst $inst_name] findITerm $pin_name]
      }
      bterm {
        $encoder addBTerm [$block findBTerm [lindex $arguments 0]]
      }
    }
  }
  $encoder end
}

# Shapes of a net's wire: segments (box) and vias from the path iterator, and
# the router's patches (patch) from the operations
proc wire_shapes {wire} {
  set shapes {}
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set point [$path_shape cget -point]
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend shapes [list via $via [$point getX] [$point getY]]
      } else {
        lappend shapes [list box [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  set block [[$wire getNet] getBlock]
  set tech [[$block getDb] getTech]
  set layer ""
  set x 0
  set y 0
  foreach operation [wire_operations $wire] {
    set arguments [lassign $operation id kind]
    switch -- $kind {
      path {
        set layer [lindex $arguments 0]
      }
      point - point_ext {
        lassign $arguments x y
      }
      via - tech_via {
        # A via leaves the path on its other layer.
        set via [$tech findVia [lindex $arguments 0]]
        if {$via eq "NULL"} {
          set via [$block findVia [lindex $arguments 0]]
        }
        set bottom [[$via getBottomLayer] getName]
        set layer [expr {$layer eq $bottom ? [[$via getTopLayer] getName] : $bottom}]
      }
      rect {
        lassign $arguments x0 y0 x1 y1
        lappend shapes [list patch [$tech findLayer $layer] [expr {$x + $x0}] [expr {$y + $y0}] \
          [expr {$x + $x1}] [expr {$y + $y1}]]
      }
    }
  }
  return $shapes
}

# Shapes as special wiring of a net
# The detailed router reads a special box of shape type NONE as a path of
# the box's narrow width and extends it by half that width at both ends, so
# a held wire would stand 0.1 um longer on Metal2 than drawn and block the
# track beside its end. Boxes of any other shape type are read as drawn.
proc add_special_wiring {net shapes} {
  set swire [odb::dbSWire_create $net ROUTED]
  foreach shape $shapes {
    set arguments [lassign $shape kind]
    odb::dbSBox_create $swire {*}$arguments [expr {$kind eq "via" ? "NONE" : "COREWIRE"}]
  }
}

# Parts of an interval that none of the given intervals covers
proc interval_minus {low high cuts} {
  set parts [list [list $low $high]]
  foreach cut $cuts {
    lassign $cut a b
    set kept {}
    foreach part $parts {
      lassign $part p q
      if {$b <= $p || $a >= $q} {
        lappend kept $part
        continue
      }
      if {$a > $p} {
        lappend kept [list $p $a]
      }
      if {$b < $q} {
        lappend kept [list $b $q]
      }
    }
    set parts $kept
  }
  return $parts
}

# Strips of a margin's width along the long sides of a box, less where they
# would meet a protected box
proc side_strips {layer x0 y0 x1 y1 margin protected} {
  set strips {}
  set horizontal [expr {$x1 - $x0 >= $y1 - $y0}]
  if {$horizontal} {
    set sides [list [list [expr {$y0 - $margin}] $y0] [list $y1 [expr {$y1 + $margin}]]]
  } else {
    set sides [list [list [expr {$x0 - $margin}] $x0] [list $x1 [expr {$x1 + $margin}]]]
  }
  foreach side $sides {
    lassign $side c0 c1
    set cuts {}
    foreach box $protected {
      lassign $box a0 b0 a1 b1
      if {$horizontal && $b0 < $c1 && $b1 > $c0} {
        lappend cuts [list $a0 $a1]
      } elseif {!$horizontal && $a0 < $c1 && $a1 > $c0} {
        lappend cuts [list $b0 $b1]
      }
    }
    foreach part [interval_minus {*}[expr {$horizontal ? [list $x0 $x1] : [list $y0 $y1]}] $cuts] {
      lassign $part p q
      if {$horizontal} {
        lappend strips [list box $layer $p $c0 $q $c1]
      } else {
        lappend strips [list box $layer $c0 $p $c1 $q]
      }
    }
  }
  return $strips
}

# A net's wire made special wiring of its own, and the net special. Boxes
# on the given layers may get strips of a margin's width along their sides,
# except where a strip would meet one of the protected boxes.
proc wire_to_special {net {margin 0} {layers {}} {protected {}}} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set shapes {}
    foreach shape [wire_shapes $wire] {
      lappend shapes $shape
      lassign $shape kind layer x0 y0 x1 y1
      if {$margin > 0 && $kind eq "box" && [$layer getName] in $layers} {
        lappend shapes {*}[side_strips $layer $x0 $y0 $x1 $y1 $margin $protected]
      }
    }
    add_special_wiring $net $shapes
    odb::dbWire_destroy $wire
  }
  $net setSpecial
}

# Wire shapes of a net by layer: segments, patches and vias (named by their
# cut layer)
proc wire_layers {net} {
  set wire [$net getWire]
  set counts [dict create]
  if {$wire eq "NULL"} {
    return $counts
  }
  set tech [[[$net getBlock] getDb] getTech]
  set layer ""
  foreach operation [wire_operations $wire] {
    set arguments [lassign $operation id kind]
    switch -- $kind {
      path {
        set layer [lindex $arguments 0]
        set first 1
      }
      point - point_ext {
        if {!$first} {
          dict incr counts $layer
        }
        set first 0
      }
      rect {
        dict incr counts $layer
      }
      via - tech_via {
        set via [$tech findVia [lindex $arguments 0]]
        if {$via eq "NULL"} {
          set via [[$net getBlock] findVia [lindex $arguments 0]]
        }
        foreach via_box [$via getBoxes] {
          set box_layer [$via_box getTechLayer]
          if {$box_layer ne "NULL" && [$box_layer getType] eq "CUT"} {
            dict incr counts [$box_layer getName]
            break
          }
        }
        set bottom [[$via getBottomLayer] getName]
        set layer [expr {$layer eq $bottom ? [[$via getTopLayer] getName] : $bottom}]
        set first 0
      }
    }
  }
  return $counts
}
