# Top grid: rails and M5 to M8 straps in the spine and M9 straps over the
# whole die, with the supply pins on M9; over each lane M7 and M8 straps take
# the lane's M6 supply pins up to the M9 straps. The via pitches keep the
# cuts apart by the kit's spacing rules.
# The texel SRAMs draw 32 mW in the middle of the spine. With M5 straps of
# 0.12 um and M8 and M9 at a pitch of 21.6 um the static drop there was 2.3%,
# over the top's 2%, so M5 is 0.216 um wide and M8 and M9 run at 10.8 um.

define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.216 -spacing 0.072 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.7 -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.7 -extend_to_boundary
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.114
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name lanes -voltage_domains CORE -macro -cells $lane_master
add_pdn_stripe -grid lanes -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid lanes -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.7
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid lanes -layers {M7 M8} -cut_pitch 0.114
add_pdn_connect -grid lanes -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name srams -voltage_domains CORE -macro -cells {fakeram.*} -halo 1.0
add_pdn_connect -grid srams -layers {M4 M5}
