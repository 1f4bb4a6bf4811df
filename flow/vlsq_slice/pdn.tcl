# ==============================================================================
# pdn.tcl : slice supply grid, M1 rails to M6 pins
# ==============================================================================

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Standard cell grid
# ------------------------------------------------------------------------------

# The M6 straps are the slice's supply pins, which the top reaches from M7
define_pdn_grid -name core -voltage_domains CORE -pins M6

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# The rails are 28 ohm/um, so the M5 pairs stand 5.4 um apart. Their offset
# leaves every row end beside a macro within 2.9 um of a pair, because those
# rails are fed from one side only.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 \
  -pitch $::env(STRAP_PITCH) -offset $::env(STRAP_M5_OFFSET)

# The first and last M6 pairs lie within 1.5 um of the core's edges, so that
# no band of rows hangs on M5 alone
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.7

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ------------------------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------------------------

# A register file draws 16 mA from its M4 supply rects. Wide M5 pairs every
# 1.08 um cross them and carry the current up to every M6 strap that passes
# over the macro. The pairs keep 0.5 um from the pin edge.
define_pdn_grid -name sram -macro -cells {fakeram_256x128 fakeregfile_128x64} \
  -voltage_domains CORE -halo {0.5 0.5 0.5 0.5}

add_pdn_stripe -grid sram -layer M5 -width 0.216 -spacing 0.072 -pitch 1.08 -offset 0.7
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
