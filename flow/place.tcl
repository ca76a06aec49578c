# Placement repair and detailed placement

source [file join [file dirname [info script]] settings.tcl]

load_stage 3_global

# Design rules
estimate_parasitics -placement
buffer_ports
repair_design

# Setup
# The clocks are still ideal here, so this repair only takes the large misses
# out of the logic before the tree is built. Detailed placement then moves
# cells that the repair left at its own zero, and a grade may keep a margin
# here for that.
set place_setup_margin [grade_setting PLACE_SETUP_MARGIN $setup_margin]
repair_timing -setup -setup_margin $place_setup_margin

# Legal placement
detailed_placement
optimize_mirroring
check_placement

save_stage 3_place
