# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Below M7 the top's own rows get the quad's grid. M7 straps run north to south
# over the whole die, since M6 and M8 both run east to west and M8 can reach
# the quads' M6 pins only through M7. M8 and M9 form the mesh that the bumps
# feed, and the supply pins are on M9.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# M5 carries the SRAMs' supply from their M4 pins. At 0.12 um every 5.4 um, run
# R3 read 31 mV of drop (4.4%) at the SRAM row, so the straps are wider and
# twice as dense.
add_pdn_stripe -grid core -layer M5 -width 0.312 -spacing 0.12 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# One more M6 pair along the core's south edge feeds the rows under the quads
# from the M7 straps above. Without it, run R7 fed those rows only from the
# channels between the quads and read 2.79% of drop on VDD at the east end.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -number_of_straps 1 -offset 0.27 \
  -starts_with POWER
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.448 -pitch 10.8 -offset 1.0

# M8 AND M9
# The bumps stand on a 21.6 um lattice (bump_sources.tcl) with rows at
# multiples of 21.6 um and columns centred on the die, and each bump feeds its
# own M9 strap at its centre and 6 um above and below. M8 is placed so that the
# centre of a VSS bump and the upper point of a VDD bump lie on a crossing of
# their own net. In run R4 the worst VSS bump's current ran 3.4 um along M9 to
# its crossing, which was 9 mV of the 24 mV drop.
set block [ord::get_db_block]
set core_y [ord::dbu_to_microns [[$block getCoreArea] yMin]]
# Half of R4's pitch, at the LEF's maximum width, halves the longest M7 run to
# an M8 strap. VSS straps are centred on multiples of 10.8 um and VDD straps
# 6 um above them.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 2.8 -pitch 10.8 \
  -offset [expr { 6.0 - $core_y }] -starts_with POWER

# One VSS and VDD pair is centred on each bump column.
set core_x [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]
set bump_pitch 21.6
set bump_size 16.0
set bump_columns [expr { int(($die_width - $bump_size) / $bump_pitch) + 1 }]
set first_column [expr { ($die_width - ($bump_columns - 1) * $bump_pitch) / 2 }]
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.2 -pitch $bump_pitch \
  -offset [expr { $first_column - 1.6 - $core_x }] -starts_with GROUND

# CORE GRID VIAS
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default V6 cuts stand 34 nm apart where the deck wants 45.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
# Default V8 arrays break the stream-out check of the wires.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# QUADS
# Their M6 supply pins are joined from the M7 straps that cross them.
define_pdn_grid -name quads -macro -cells cfe_quad -voltage_domains CORE
add_pdn_connect -grid quads -layers {M6 M7} -cut_pitch 0.078

# SRAMS
# Their M4 supply pins are joined from the M5 straps that cross them.
define_pdn_grid -name srams -macro -cells fakeregfile_128x64 -voltage_domains CORE \
  -halo {1.08 0.54 1.08 0.54}
add_pdn_connect -grid srams -layers {M4 M5}
