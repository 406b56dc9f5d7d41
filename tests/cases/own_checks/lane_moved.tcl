# Moves u_lane2 5 um east in a copy of the top's database, which widens the
# channel after u_lane1 to 15.152 um, over the 12 um that the top allows.
read_db $::env(DB)
set lane [[ord::get_db_block] findInst u_lane2]
lassign [$lane getOrigin] x y

# A FIRM instance refuses a new origin, so the lane is released and fixed again.
$lane setPlacementStatus PLACED
$lane setOrigin [expr {$x + [ord::microns_to_dbu 5.0]}] $y
$lane setPlacementStatus FIRM
write_db $::env(OUT)
