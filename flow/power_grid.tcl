# power grid: M1/M2 rails, M5/M6 straps, M7 straps under an M8/M9 mesh with pins on M9

set halo $::env(MACRO_HALO)
set strap_pitch $::env(PDN_STRAP_PITCH)
set mesh_pitch $::env(PDN_MESH_PITCH)
set mesh_width $::env(PDN_MESH_WIDTH)
set m7_width $::env(PDN_M7_WIDTH)

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps
# An offset places the centre of a net's first stripe, and the spacing sets the other net's a stripe width
# plus that spacing further on. The M6 straps of the two nets lie half a pitch apart, so that an M8 stripe
# can cover each of them.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
set m6_offset 0.513
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing [expr {$strap_pitch / 2 - 0.288}] -pitch $strap_pitch \
  -offset $m6_offset

# mesh
# M8 stripes lie over the M6 straps of their net, and M7 straps under the M9 stripes of theirs, so that
# M6, M7, M8 and M9 meet in one stack wherever an M6 strap crosses an M9 stripe of its net
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {2 * $mesh_width - $m7_width}] -pitch $mesh_pitch \
  -offset [expr {$mesh_pitch / 2}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing [expr {$strap_pitch / 2 - $mesh_width}] -pitch $strap_pitch \
  -offset $m6_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_width -pitch $mesh_pitch -offset [expr {$mesh_pitch / 2}]

# vias
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# A stack from M6 straight to M9 would leave M7 pads as wide as the M9 stripe, over the 640 nm that M7
# allows, so M7 carries straps of its own. The V6 cuts are bars as long as the M7 strap is wide, spaced
# 82 nm by the cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $::env(PDN_CUT_PITCH_V6)
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $::env(PDN_CUT_PITCH_V7)
# the default via pitch breaks the V8 spacing of 57 nm
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $::env(PDN_CUT_PITCH_V8)

# the macros' M4 rails join the M5 straps that cross them
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $::env(MACRO_NAMES) \
  -orient {R0 R180 MX MY} -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
