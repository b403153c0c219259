# ============================================================================
# pdn.tcl : top power grid, M8 and M9 mesh over the partitions
# ============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# Rails on M1 and M2 and straps on M5 and M6 serve the spine, channels and
# end zones. M7 straps bring the mesh down to M6, inside the partitions too.
# M8 and M9 carry power only and take the bumps. Their straps are 1.6 um wide
# at 6.25 um a net, so that the 50 um bump pitch is a whole number of straps
# and each 16 um bump pad covers three straps of its net on both layers.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54  -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54  -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -pitch 5.4   -offset 0.300 -spacing 0.072
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 5.4   -offset 0.513 -spacing 0.096
add_pdn_stripe -grid core -layer M7 -width 0.288 -pitch 10.8  -offset 2.0   -spacing 5.112
add_pdn_stripe -grid core -layer M8 -width 1.6   -pitch 6.25  -offset 1.5   -spacing 1.525
add_pdn_stripe -grid core -layer M9 -width 1.6   -pitch 6.25  -offset 1.5   -spacing 1.525

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default V6 and V8 arrays break the deck's cut spacing (V6 45 nm), so the
# cut pitch is set by hand on those two connections.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
# Each partition has its supply pins on M6, joined by the core grid's M7
# straps that cross it. The halo across the spine is kept under the rows'
# 2.16 um. At 2.16 the M5 straps stopped short of the outermost rail of the
# spine on each side and left it without vias, so that it was fed only from
# the channels, 134 um apart.
define_pdn_grid -name partition -macro -cells hzc_part -voltage_domains CORE \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078
