# oxb_top power grid: rails and M5 straps for the top's own cells, an M8/M9 mesh over the die,
# and via stacks from M8 down to each tile's M5 straps

source flow/common.tcl
open_stage 1_floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -pitch $rail_strap_pitch -offset 2.16
# M8 straps stay narrower than 0.64 um, the widest M6 that the rules allow, since every stack
# from M5 lands an M6 pad as tall as the M8 strap it reaches.
# VSS and VDD straps run in close pairs, placed so that one pair lies just inside each edge of
# the spine. Interleaved at half the pitch, the spine's top rows sat 9 um from the nearest VDD
# strap, and their drop reached 2.03%.
add_pdn_stripe -grid top -layer M8 -width $mesh_m8_width -pitch $mesh_pitch -offset $mesh_m8_offset \
    -spacing $mesh_m8_spacing
add_pdn_stripe -grid top -layer M9 -width $mesh_width -pitch $mesh_pitch -offset 4.32
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
# Stacks from M5 to M8 at 0.078 um cut pitch: pdngen's own arrays put the V5 and V6 cuts
# 34 nm apart, under the 45 nm that the deck wants.
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch $stack_cut_pitch
# Cuts between M8 and M9 at the deck's spacing
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Tiles: the mesh reaches their M5 supply pins through stacks at every crossing
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells oxb_tile -halo 0.5
add_pdn_connect -grid tiles -layers {M5 M8} -cut_pitch $stack_cut_pitch

pdngen

write_db $build/2_pdn.odb
