# cse power grid

# Supply connections
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Strip rails and straps, and the mesh over the whole block
# M5 and M6 straps stop at the tiles, whose own M5 and M6 they would short.
# M7 runs over everything and is what the mesh drops to.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.544 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 5.4 -offset 1.0

# M7 to M9 have the same sheet resistance in sign-off's extraction (0.4 ohm a square), so a
# 1.6 um strap costs 0.25 ohm per um. With one 1.6 um strap of each rail every 21.6 um, the
# spreading from each bump pad along M8 and M9 left 2.7% (VDD) and 3.3% (VSS) of drop. M8 and
# M9 allow 2 um at most, with 1 um between wide straps, so each rail now has a 2 um strap every
# 7.2 um, nearly four times the metal. M6 and M7 take their widest legal width (0.544 um).
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 7.2 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 7.2 -offset 4.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# The stock via arrays break the deck's cut spacing above M6 (V6 and V8).
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAMs: horizontal M4 supply pins, crossed by the M5 straps
define_pdn_grid -name sram -macro -cells {fakeram_256x64 fakeram7_64x256} -voltage_domains CORE \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}

# Tiles: horizontal M6 supply pins, crossed by the M7 straps
define_pdn_grid -name tile -macro -cells cse_tile -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078
