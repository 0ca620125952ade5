# ============================================================================
# pdn.tcl : power grid from cell rails to the M9 mesh
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# M6 and M8 straps share centre lines (1.2 um and 3.63 um from the core's
# south edge, repeating every 18 rows) so that the M7 straps stack vias
# straight through. M8 and M9 repeat within 5 um for each rail because M9
# is thin and the bumps feed it at only a few points. Their width leaves
# the 1 um that wires running the whole core need between them.
define_pdn_grid -name core -voltage_domains CORE -pins M9

# Rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# Straps
add_pdn_stripe -grid core -layer M5 -width 0.120 -pitch 5.40  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 4.86  -offset 1.056
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.80 -offset 2.000
add_pdn_stripe -grid core -layer M8 -width 1.400 -pitch 4.86  -offset 0.500
add_pdn_stripe -grid core -layer M9 -width 1.400 -pitch 4.80  -offset 0.500

# Vias
# The default via arrays above M6 break the cut spacing of V6, V7 and V8,
# so those connections get an explicit cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Memory grid
# ----------------------------------------------------------------------------

# M5 straps across each memory's M4 supply pins, joined to the core M6
define_pdn_grid -name memories -voltage_domains CORE -macro \
  -cells fakeregfile_128x64 -halo 0 -grid_over_pg_pins

add_pdn_stripe -grid memories -layer M5 -width 0.120 -pitch 1.08 -offset 0.300

add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
