# Power grid
#
# An M8 and M9 mesh carries the supply over the whole die, and the M9 straps
# are the block's supply pins. The followpin rails on M1 and M2 reach the mesh
# through via stacks. M8 runs along the rails, so the stacks land on narrow
# M5 straps first, which cross both the rails and the M8 straps.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The straps take the widest that M8 and M9 allow, since the drop is mostly
# in the mesh and nothing else uses these layers.
lassign $power_layers mesh_lower mesh_upper
set mesh_width 2.0
set mesh_pitch 10.8
define_pdn_grid -name core -voltage_domains CORE -pins $mesh_upper
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid core -layer $mesh_lower -width $mesh_width -pitch $mesh_pitch -offset 2.7
add_pdn_stripe -grid core -layer $mesh_upper -width $mesh_width -pitch $mesh_pitch -offset 2.7
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# The generated V6 and V8 arrays are closer than the rules allow, so these
# stacks get a wider cut pitch.
add_pdn_connect -grid core -layers [list M5 $mesh_lower] -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers [list $mesh_lower $mesh_upper] -cut_pitch {0.114 0.114}

# Macro grid
# Each macro has its supply pins as M4 bars across its width. Denser M5 straps
# over the macro join them and reach the M8 straps above.
define_pdn_grid -name macros -macro -default -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width 0.12 -pitch 2.16 -offset 0.54
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers [list M5 $mesh_lower] -cut_pitch {0.078 0.078}

pdngen
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
