# Global placement, then scan stitching by location

source [file join [file dirname [info script]] settings.tcl]

load_stage 2_scan_swap

# The placer's own buffering would split the scan enable before its tree is
# built by location, so the net stays untouched until then.
set enable [get_nets -of_objects [get_ports scan_en]]
set_dont_touch $enable
global_placement -density $place_density -timing_driven -routability_driven
unset_dont_touch $enable

source [file join [file dirname [info script]] scan_stitch.tcl]

save_stage 3_global
