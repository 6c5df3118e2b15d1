# ============================================================================
# parasitics.tcl
# Wire parasitics for the estimates before routing
# ============================================================================

# Sourced in place of the platform's setRC.tcl. Capacitance is fitted per
# layer to the extracted signal nets of the routed block of run 11, where
# the platform's values are 10 to 24% low on M3, M6 and M7 and 10% high on
# M2. Resistance and vias stay the platform's, because the fitted wire
# resistance (lower on M2 and M3) took the merge loop's wire delay at
# global route further from sign-off's.

# ----------------------------------------------------------------------------
# Signal layers
# ----------------------------------------------------------------------------

# M1 has no routing, so its capacitance stays a minimal positive value.
set_layer_rc -layer M1 -resistance 7.04175E-02 -capacitance 1E-10
set_layer_rc -layer M2 -resistance 4.62311E-02 -capacitance 1.675E-01
set_layer_rc -layer M3 -resistance 3.63251E-02 -capacitance 1.743E-01
set_layer_rc -layer M4 -resistance 2.03083E-02 -capacitance 1.925E-01
set_layer_rc -layer M5 -resistance 1.93005E-02 -capacitance 1.751E-01
set_layer_rc -layer M6 -resistance 1.18619E-02 -capacitance 1.965E-01
set_layer_rc -layer M7 -resistance 1.25311E-02 -capacitance 1.936E-01

# ----------------------------------------------------------------------------
# Wire estimates for placement
# ----------------------------------------------------------------------------

# The routed block's own averages made the placement estimate worse at
# both corners, so these stay the platform's.
set_wire_rc -signal -resistance 3.23151E-02 -capacitance 1.73323E-01
set_wire_rc -clock  -resistance 5.13971E-02 -capacitance 1.44549E-01

# ----------------------------------------------------------------------------
# Vias
# ----------------------------------------------------------------------------

set_layer_rc -via V1 -resistance 1.72E-02
set_layer_rc -via V2 -resistance 1.72E-02
set_layer_rc -via V3 -resistance 1.72E-02
set_layer_rc -via V4 -resistance 1.18E-02
set_layer_rc -via V5 -resistance 1.18E-02
set_layer_rc -via V6 -resistance 8.20E-03
set_layer_rc -via V7 -resistance 8.20E-03
set_layer_rc -via V8 -resistance 6.30E-03
