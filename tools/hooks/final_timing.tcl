# laypnr keeps its aim at sign-off in the database from the floorplan on, and its crosstalk, stacking and share
# factors are not applied by sign-off's timer. The final report is timed without them.
set_signoff_aim -off
