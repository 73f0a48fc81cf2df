# dinant_hcu macros
# The four lanes sit in one row along the north edge of the core, lane 0 at
# the west, all R0, with lane_channel between them and the rows for the
# stream port buffers above them. The sixteen banks sit in
# two rows of eight under them, centred, bank_band below the lanes. The upper
# row is R0 with its pins on its south edge, the lower row MX with its pins
# on its north edge, so that both face the bank channel where the queue keeps
# its bank registers.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $core_area core_left core_bottom core_right core_top

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# Lanes
set lanes [instances_of hcu_lane]
set lane_master [[$block findInst [lindex $lanes 0]] getMaster]
set lane_width [expr {[$lane_master getWidth] / double($dbu)}]
set lane_height [expr {[$lane_master getHeight] / double($dbu)}]
set lane_bottom [expr {$core_top - $lane_top_gap - $lane_height}]
set x $lane_origin_x
foreach lane $lanes {
  place_macro -macro_name $lane -location [list $x $lane_bottom] -orientation R0
  set x [expr {$x + $lane_width + $lane_channel}]
}

# Banks
set banks [instances_of $sram]
set bank_master [[$block findInst [lindex $banks 0]] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set per_row [expr {[llength $banks] / 2}]
set row_width [expr {$per_row * $bank_width + ($per_row - 1) * $bank_gap}]
set row_left [expr {round(($core_left + $core_right - $row_width) / 2 / 0.48) * 0.48}]
set upper_bottom [expr {$lane_bottom - $bank_band - $bank_height}]
set lower_bottom [expr {$upper_bottom - $bank_channel - $bank_height}]
set index 0
foreach bank $banks {
  set column [expr {$index % $per_row}]
  set x [expr {$row_left + $column * ($bank_width + $bank_gap)}]
  if {$index < $per_row} {
    place_macro -macro_name $bank -location [list $x $upper_bottom] -orientation R0
  } else {
    place_macro -macro_name $bank -location [list $x $lower_bottom] -orientation MX
  }
  incr index
}

# Rows
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
source flow/scripts/check_macros.tcl

# Standard-cell regions of the queue logic, beside the banks
source flow/dinant_hcu/regions.tcl
