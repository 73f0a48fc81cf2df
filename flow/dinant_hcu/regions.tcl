# dinant_hcu placement regions
# Left alone, the placer pulled the queue, walk and ring node into one
# cluster at the west edge, 1 to 2 mm from the walk's bank registers, and the
# walk to write-buffer paths missed setup by 0.25 ns (run top_signoff). Each
# unit now gets a region by its data flow:
#   - bank channel: the walk, the write buffer and the bank wrappers, which
#     read and write both bank rows;
#   - band above the upper bank row: the rest of the queue (level tables,
#     insertion, populations), the block timer under the issue pins at the die
#     centre, and the core reset synchronizer;
#   - under lane 0, west of the band: the ring node, beside the queue's
#     populations (its 240-bit snapshot is its widest interface) and on the
#     way to the ring ports and lane 0's ring input.
# The global placer takes a region's whole rectangle as free space and does
# not see macros inside it (one region over the upper bank row put 8,644
# cells on the banks), so each region is a rectangle clear of macros, inside
# their halo and on the row grid. The place stage removes the regions after
# global placement.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc macro_box {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

proc row_up {y} {
  global core_y row_height
  return [expr {$core_y + ceil(($y - $core_y) / $row_height - 1e-6) * $row_height}]
}

proc row_down {y} {
  global core_y row_height
  return [expr {$core_y + floor(($y - $core_y) / $row_height + 1e-6) * $row_height}]
}

# Units by region, by the start of the instance name; the first match counts
set region_units {
  channel u_queue/u_walk/
  channel u_queue/u_write_buffer/
  channel u_bank
  band    u_queue/
  band    u_block_timer/
  band    u_core_reset/
  ring    u_top_ring/
  ring    u_ring_reset/
}

# Edges
lassign [macro_box u_lane0] lane0_left lane_bottom lane0_right
lassign [macro_box u_lane3] lane3_left
set upper_bottoms {}
set upper_tops {}
set lower_tops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram} continue
  lassign [macro_box [$inst getName]] - bottom - top
  if {[$inst getOrient] eq "MX"} {
    lappend lower_tops $top
  } else {
    lappend upper_bottoms $bottom
    lappend upper_tops $top
  }
}
if {[llength $lower_tops] != 8 || [llength $upper_bottoms] != 8} {
  error "regions: expected eight banks in each row, found [llength $upper_bottoms] and [llength $lower_tops]"
}
set core_y [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set west [expr {ceil($lane0_left / $site_width) * $site_width}]
set x0 [expr {ceil(($lane0_right + $macro_halo) / $site_width) * $site_width}]
set x1 [expr {floor(($lane3_left - $macro_halo) / $site_width) * $site_width}]
set channel_bottom [row_up [expr {[tcl::mathfunc::max {*}$lower_tops] + $macro_halo}]]
set channel_top [row_down [expr {[tcl::mathfunc::min {*}$upper_bottoms] - $macro_halo}]]
set band_bottom [row_up [expr {[tcl::mathfunc::max {*}$upper_tops] + $macro_halo}]]
set band_top [row_down [expr {$lane_bottom - $macro_halo}]]

# Regions and groups
set boxes [dict create \
  channel [list $x0 $channel_bottom $x1 $channel_top] \
  band [list $x0 $band_bottom $x1 $band_top] \
  ring [list $west $band_bottom [expr {$x0 - $site_width}] $band_top]]
set groups [dict create]
dict for {name box} $boxes {
  lassign $box left bottom right top
  set region [odb::dbRegion_create $block ${name}_region]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]
  dict set groups $name [odb::dbGroup_create $region ${name}_group]
}

# Members
array set by_unit {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  foreach {region unit} $region_units {
    if {[string match $unit* $name]} {
      [dict get $groups $region] addInst $inst
      incr by_unit($unit)
      break
    }
  }
}
foreach {region unit} $region_units {
  if {![info exists by_unit($unit)]} {
    error "regions: no instance of $unit found"
  }
}
dict for {name box} $boxes {
  set counts {}
  foreach {region unit} $region_units {
    if {$region eq $name} {
      lappend counts "[string trimright $unit /] $by_unit($unit)"
    }
  }
  puts [format "%s region: %.2f %.2f %.2f %.2f um, %s" $name {*}$box [join $counts ", "]]
}
