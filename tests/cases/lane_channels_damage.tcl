# Lane 2 moved 30 um east, which widens the channel to lane 1 past the limit.
# The channel check must fail on this database.

set block [ord::get_db_block]
set lane [$block findInst u_lane2]
lassign [$lane getLocation] x y
$lane setPlacementStatus PLACED
$lane setLocation [expr {$x + round(30 * [$block getDbUnitsPerMicron])}] $y
