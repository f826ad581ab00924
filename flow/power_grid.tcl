# power grid: M1/M2 rails; M5, M7 and M9 columns and M6 and M8 rows of each net, stacked where they cross; pins on M9

set halo $::env(MACRO_HALO)
set strap_pitch $::env(PDN_STRAP_PITCH)
set mesh_pitch $::env(PDN_MESH_PITCH)
set mesh_width $::env(PDN_MESH_WIDTH)
set m7_width $::env(PDN_M7_WIDTH)

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# An offset places the centre of a net's first stripe, and the spacing puts the other net's stripe half a strap
# pitch further on. The columns of a net on M5, M7 and M9 then lie on one line and its rows on M6 and M8 on
# another, so that M5 to M9 meet in one stack wherever a column crosses a row of the same net.
proc net_spacing {width} {
  return [expr {$::strap_pitch / 2 - $width}]
}
set column_offset [expr {$mesh_pitch / 2}]
set row_offset 0.513

# rails and straps
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
set m5_width $::env(PDN_M5_WIDTH)
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing [net_spacing $m5_width] -pitch $strap_pitch -offset $column_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing [net_spacing 0.288] -pitch $strap_pitch -offset $row_offset

# mesh
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [net_spacing $m7_width] -pitch $mesh_pitch \
  -offset $column_offset
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing [net_spacing $mesh_width] -pitch $strap_pitch \
  -offset $row_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing [net_spacing $mesh_width] -pitch $mesh_pitch \
  -offset $column_offset

# vias
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# A stack from M6 straight to M9 would leave M7 pads as wide as the M9 stripe, over the 640 nm that M7
# allows, so M7 carries straps of its own. The V6 cuts are bars as long as the M7 strap is wide, four to a
# crossing, spaced 46 nm by the cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $::env(PDN_CUT_PITCH_V6)
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $::env(PDN_CUT_PITCH_V7)
# the default via pitch breaks the V8 spacing of 57 nm
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $::env(PDN_CUT_PITCH_V8)

# the macros' M4 rails join the M5 straps that cross them
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $::env(MACRO_NAMES) \
  -orient {R0 R180 MX MY} -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
