# Standard-cell area of the lane's database over its core area

# The lane outline is sized for 62% on the routed lane, and the band is the
# one that the floorplan check holds the placed lane to.
set target_pct 62.0
set band_points 2.0
set lane_master hcu_lane

if {[catch {
  set design_path $::env(CHECK_DB)
  if {![file isfile $design_path]} {
    error "$design_path does not exist"
  }
  read_db $design_path
  if {[info exists ::env(CHECK_CASE)]} {
    source $::env(CHECK_CASE)
  }

  set block [ord::get_db_block]
  if {[$block getName] ne $lane_master} {
    error "$design_path holds [$block getName], not $lane_master"
  }

  # Every cell that takes sites counts: logic, ties, clock tree, repair and
  # hold buffers and antenna diodes. Fill and decap do not, since they only
  # take what the rest leaves free. The kit has no tap cells.
  set dbu [$block getDbUnitsPerMicron]
  set cells_um2 0.0
  set fill_um2 0.0
  set macros 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master getType] eq "CORE_SPACER"} {
      set fill_um2 [expr {$fill_um2 + $area}]
      continue
    }
    if {[$master isBlock]} {
      incr macros
    }
    set cells_um2 [expr {$cells_um2 + $area}]
  }
  set core [$block getCoreArea]
  set core_um2 [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  if {$core_um2 <= 0 || $cells_um2 <= 0} {
    error "no core area or no cells in $design_path"
  }
  set utilization [expr {100.0 * $cells_um2 / $core_um2}]
  puts [format "%s: cells %.0f um2 (%d macros), fill and decap %.0f um2 left out, core %.2f x %.2f um, %.0f um2" \
    $design_path $cells_um2 $macros $fill_um2 [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] $core_um2]
  set failed [expr {abs($utilization - $target_pct) > $band_points}]
  puts [format "LANE UTILIZATION %s: %.1f%% of the core, target %.0f%% within %.0f points" \
    [expr {$failed ? "FAIL" : "PASS"}] $utilization $target_pct $band_points]
} message]} {
  puts "LANE UTILIZATION FAIL: $message"
  exit 1
}
exit $failed
