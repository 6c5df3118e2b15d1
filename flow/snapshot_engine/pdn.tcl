# ============================================================================
# pdn.tcl
# Power grid from M1 rails to M9 pins
# ============================================================================

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.40  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.40  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.80 -offset 2.000
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 0.400 -pitch 21.60 -offset 4.000

# M9 pairs stand 10.8 um apart, so every 16 um bump pad covers a strap of
# each rail.
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 0.400 -pitch 10.80 -offset 4.000

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays break the V6 and V8 spacing rules in the kit's
# deck, so the cuts are spread out.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------

# M5 and M7 both run vertically, so M6 straps over the macros carry the
# current from the macros' M4 rails up to M7. At a pitch of 4.32 um they
# leave most M6 tracks over the macros to the pass-through bus.
define_pdn_grid -name memories -macro -cells {fakeram_256x64 fakeregfile_128x64} \
    -voltage_domains CORE -halo {1.0 1.0 1.0 1.0} -grid_over_boundary

add_pdn_stripe -grid memories -layer M5 -width 0.120 -spacing 0.072 -pitch 2.16 -offset 1.000
add_pdn_stripe -grid memories -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.800

# The M6 straps end at the macro's edge, and the core's M7 pairs stand
# 10.8 um apart, so a bitmap macro 8.4 um wide can fall between two pairs
# and leave a rail unconnected. Each macro gets M7 straps of its own.
add_pdn_stripe -grid memories -layer M7 -width 0.544 -spacing 0.128 -pitch 4.32 -offset 1.000

add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
add_pdn_connect -grid memories -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid memories -layers {M7 M8}
