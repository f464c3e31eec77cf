# laypnr keeps its aim at sign-off in the database from the floorplan on. A design whose repairs time the
# layout as sign-off does, with a guard band of their own (REPAIR_AIM = 0), leaves it off.
if {$::env(REPAIR_AIM)} {
    set_signoff_aim
}
