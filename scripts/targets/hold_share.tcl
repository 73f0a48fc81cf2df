# Area of the hold-repair cells as a share of the standard-cell area, for one
# level, or flat for a top whose lanes are counted from the lane's database

set limit_pct 10.0
set lane_master hcu_lane

# Hold cells are those that repair_timing -hold inserts, named hold and a
# number in the module of the net they repair, and every delay cell, since
# synthesis may not use those and only repair places them. Standard cells
# are all core cells except fill, decap and antenna diodes.
proc level_figures {block} {
  set dbu [$block getDbUnitsPerMicron]
  set figures [dict create named 0 delay 0 hold_cells 0 hold_um2 0.0 cells_um2 0.0 diode_um2 0.0 lanes 0 macros {}]
  set macros [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set type [$master getType]
    if {[$master isBlock]} {
      dict incr macros [$master getName]
      if {[$master getName] eq $::lane_master} {
        dict incr figures lanes
      }
      continue
    }
    if {$type eq "CORE_SPACER"} continue
    if {$type eq "CORE_ANTENNACELL"} {
      dict set figures diode_um2 [expr {[dict get $figures diode_um2] + $area}]
      continue
    }
    if {![string match CORE* $type]} {
      error "[$inst getName] is a $type cell ([$master getName]), neither a standard cell nor a macro"
    }
    dict set figures cells_um2 [expr {[dict get $figures cells_um2] + $area}]
    set named [regexp {(^|/)hold[0-9]+$} [$inst getName]]
    set delay [string match sg13g2_dlygate* [$master getName]]
    dict incr figures named $named
    dict incr figures delay $delay
    if {$named || $delay} {
      dict incr figures hold_cells
      dict set figures hold_um2 [expr {[dict get $figures hold_um2] + $area}]
    }
  }
  dict for {name count} $macros {
    dict lappend figures macros "$count $name"
  }
  return $figures
}

proc share {hold cells} {
  return [expr {$cells > 0 ? 100.0 * $hold / $cells : 0.0}]
}

proc report_level {name path figures} {
  puts [format "%-10s %s: %d hold cells (%d named hold, %d delay cells), %.0f um2 of %.0f um2 standard cells, %.2f%%" \
    $name $path [dict get $figures hold_cells] [dict get $figures named] [dict get $figures delay] \
    [dict get $figures hold_um2] [dict get $figures cells_um2] \
    [share [dict get $figures hold_um2] [dict get $figures cells_um2]]]
  set macros [join [dict get $figures macros] {, }]
  puts [format "%-10s left out: antenna diodes %.0f um2, macros %s" $name [dict get $figures diode_um2] \
    [expr {$macros eq "" ? "none" : $macros}]]
}

set failed 0
if {[catch {
  set design_path $::env(CHECK_DB)
  if {![file isfile $design_path]} {
    error "$design_path does not exist"
  }
  read_db $design_path
  set lane_path ""
  set lane_db ""
  if {[info exists ::env(CHECK_LANE_DB)]} {
    set lane_path $::env(CHECK_LANE_DB)
    if {![file isfile $lane_path]} {
      error "$lane_path does not exist"
    }
    set lane_db [odb::dbDatabase_create]
    odb::read_db $lane_db $lane_path
  }
  if {[info exists ::env(CHECK_CASE)]} {
    source $::env(CHECK_CASE)
  }

  set block [ord::get_db_block]
  set design [level_figures $block]
  report_level [$block getName] $design_path $design
  set hold [dict get $design hold_um2]
  set cells [dict get $design cells_um2]
  set lanes [dict get $design lanes]
  set scope [$block getName]

  # Flat: the top's own cells and every lane instance at the lane's figures
  if {$lanes} {
    if {$lane_db eq ""} {
      error "[$block getName] holds $lanes $lane_master instances, and no lane database was given for the flat figure"
    }
    set lane_block [[$lane_db getChip] getBlock]
    if {[$lane_block getName] ne $lane_master} {
      error "$lane_path holds [$lane_block getName], not $lane_master"
    }
    set lane [level_figures $lane_block]
    report_level $lane_master $lane_path $lane
    set hold [expr {$hold + $lanes * [dict get $lane hold_um2]}]
    set cells [expr {$cells + $lanes * [dict get $lane cells_um2]}]
    set scope "flat, [$block getName] and $lanes x $lane_master"
  } elseif {$lane_db ne ""} {
    error "$lane_path was given, but [$block getName] holds no $lane_master instance"
  }
  if {$cells <= 0} {
    error "no standard cells found"
  }
  set flat_pct [share $hold $cells]
  puts [format "%s: hold cells %.0f um2 of %.0f um2 standard cells, %.2f%%" $scope $hold $cells $flat_pct]
  set failed [expr {$flat_pct > $limit_pct}]
  puts [format "HOLD SHARE %s: %.2f%% of standard-cell area, %s, limit %.1f%%" \
    [expr {$failed ? "FAIL" : "PASS"}] $flat_pct $scope $limit_pct]
} message]} {
  puts "HOLD SHARE FAIL: $message"
  exit 1
}
exit $failed
