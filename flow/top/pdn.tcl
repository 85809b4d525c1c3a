# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, M5 straps and the M8 and M9 mesh
# The top's grid leaves M6 and M7 free: its M5 straps rise to M8 in via stacks,
# so the intake bus and the pass-through corridor keep their tracks over the tiles.
# Each stack is three cuts high, which blocks four M6 tracks under an M8 strap
# instead of all of them. Vias above M5 are spread to the deck's cut spacing,
# which pdngen's default arrays break. M8 and M9 are as wide as the deck allows
# at the spacing that their width needs, for the drop from the bumps.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.24 -pitch 6.48 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 3
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# tiles
# Each tile's grid ends in M5 straps, its supply pins, which the mesh takes down from M8.
define_pdn_grid -name tiles -macro -cells vred_tile -voltage_domains CORE -grid_over_pg_pins
add_pdn_connect -grid tiles -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 3

# srams
# The SRAM's supply pins are M4 bars across its width: M5 straps cross them and rise to M8.
# Each SRAM draws its 4 mW through the via stacks where these straps meet M8, and those stacks
# set most of its own drop, so the straps stand every 0.96 um rather than every 1.92.
define_pdn_grid -name srams -macro -cells fakeregfile_128x64 -voltage_domains CORE \
  -halo {1.08 1.08 1.08 1.08} -grid_over_boundary
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 0.96 -offset 0.96
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 3
