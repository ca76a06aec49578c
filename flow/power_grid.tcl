# Power grid
#
# An M8 and M9 mesh carries the supply over the whole die, and the M9 straps
# are the block's supply pins. The followpin rails on M1 and M2 reach the mesh
# through via stacks. M8 runs along the rails, so the stacks land on narrow
# M5 straps first, which cross both the rails and the M8 straps. M6 and M7
# carry no straps and stay free for signals.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Mesh layout
# Each pitch holds a VSS and a VDD strap side by side at the 1.0 um spacing
# that wide M8 and M9 need, and the pairs are centred on the core. Every net
# then has a strap within about 4 um of each core edge, where alternating
# straps left one net 8 um of M5 to the edge rows.
lassign $power_layers mesh_lower mesh_upper
set mesh_width 2.0
set mesh_spacing 1.0
set mesh_pitch 10.8

proc centred_offset {length} {
  set span [expr {2 * $::mesh_width + $::mesh_spacing}]
  set pairs [expr {int(floor(($length - $span) / $::mesh_pitch)) + 1}]
  return [expr {($length - ($pairs - 1) * $::mesh_pitch - $::mesh_width - $::mesh_spacing) / 2.0}]
}

lassign [core_box] core_x0 core_y0 core_x1 core_y1
set mesh_lower_offset [centred_offset [expr {$core_y1 - $core_y0}]]
set mesh_upper_offset [centred_offset [expr {$core_x1 - $core_x0}]]

# Core grid
# A grade may move the M5 straps (CORE_STRAP_OFFSET), so that a VDD strap
# stands near the ends of the rows that stop at the banks' pin channels.
set core_strap_offset [grade_setting CORE_STRAP_OFFSET 1.35]
define_pdn_grid -name core -voltage_domains CORE -pins $mesh_upper
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch 5.4 -offset $core_strap_offset
add_pdn_stripe -grid core -layer $mesh_lower -width $mesh_width -spacing $mesh_spacing \
  -pitch $mesh_pitch -offset $mesh_lower_offset
add_pdn_stripe -grid core -layer $mesh_upper -width $mesh_width -spacing $mesh_spacing \
  -pitch $mesh_pitch -offset $mesh_upper_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Each stack from M5 to M8 leaves an M6 pad as tall as its via array, and M6,
# a horizontal layer, allows no shape taller than 640 nm. The arrays are held
# to eight rows, a 600 nm pad, where the 2.0 um strap would take 25. The V6
# and V7 arrays then have equal rows, so the M7 pad encloses every V7 cut.
set stack_rows 8

# The generated V6 and V8 arrays are closer than the rules allow, so these
# stacks get a wider cut pitch.
add_pdn_connect -grid core -layers [list M5 $mesh_lower] -cut_pitch {0.078 0.078} \
  -max_rows $stack_rows
add_pdn_connect -grid core -layers [list $mesh_lower $mesh_upper] -cut_pitch {0.114 0.114}

# Macro grid
# Each macro has its supply pins as M4 bars across its width. M5 straps over
# the macro join them and reach the M8 straps above. The current is densest
# under the macros and each stack has only eight cuts a layer, so these
# straps stand at a fifth of the core pitch.
define_pdn_grid -name macros -macro -default -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width 0.12 -pitch 1.08 -offset 0.54
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers [list M5 $mesh_lower] -cut_pitch {0.078 0.078} \
  -max_rows $stack_rows

pdngen
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
