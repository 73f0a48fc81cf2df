# A lane outline derived with too much growth: the core is 20% wider than
# the flow made it, so the cells fill too little of it. The utilization
# check must fail on this database.

set block [ord::get_db_block]
set core [$block getCoreArea]
set wider [odb::new_Rect [$core xMin] [$core yMin] [expr {[$core xMin] + round(1.2 * [$core dx])}] [$core yMax]]
$block setCoreArea $wider
