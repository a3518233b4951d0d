# Power grid of the top: rails and M5/M6 straps in the strip and channels, M7 straps over the whole die that
# land on the tiles' M6 straps, and an M8/M9 mesh fed from the bump grid

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name top -voltage_domains CORE -pins M9
set grid_pin_layers M9

# Rails
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins

# Straps as in the tile, then M7 over everything
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.224 -pitch 5.4 -offset 1.0

# Mesh: a VDD and a VSS strap every 20 um, so each rail has a strap every 40 um for the bumps
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 18.4 -pitch 40.0 -offset 5.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 18.4 -pitch 40.0 -offset 5.0

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# The kit's spacing rules for V6 and V8 want the vias further apart than the default arrays put them.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Tiles: the M7 straps land on their M6 power pins
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells bic_tile -grid_over_boundary
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.34 0.08}

# Memories: the M5 straps cross their M4 supply stripes
define_pdn_grid -name memories -voltage_domains CORE -macro -cells fakeram7_64x256 -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid memories -layers {M4 M5}

# Register files: M5 straps of their own every 1.08 um, joined to the M6 straps above
# Each register file draws twice the power of an SRAM on a quarter of its width, and the one M5 strap a rail that
# the top's grid leaves over it read 4.2% of drop at the slow corner (run top-e875acd), where the rest of the die
# read at most 1.6%.
define_pdn_grid -name register_files -voltage_domains CORE -macro -cells fakeregfile_64x64 -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid register_files -layer M5 -width 0.12 -spacing 0.42 -pitch 1.08 -offset 0.3
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}
