# ============================================================================
# rc.tcl : wire and via parasitics for estimates
# ============================================================================

source [file join $platform_dir setRC.tcl]

# Clock nets are routed on M5 and above, far below the platform's mixed figure.
set_wire_rc -clock -layer M5

# The platform leaves M8 and M9 without resistance, which stops grid analysis.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-10
