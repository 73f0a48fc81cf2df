# Hold repair out of bounds: delay cells named as repair_timing names them,
# added until they alone are 12% of the level's standard-cell area. The
# hold-share check must fail on this database.

set block [ord::get_db_block]
set delay_cell [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_ANTENNACELL}} {
    set cell_area [expr {$cell_area + double([$master getArea])}]
  }
}
set added [expr {int(ceil(0.12 * $cell_area / (0.88 * [$delay_cell getArea])))}]
for {set index 0} {$index < $added} {incr index} {
  odb::dbInst_create $block $delay_cell hold[expr {1000000 + $index}]
}
puts "added $added delay cells"
