# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}

# rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# straps
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# sparse M7 straps, only as via landings between M6 and M8
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.7

# supply mesh
# At a 21.6 um pitch the south edge, 40 um from the nearest ground bump row,
# dropped 3.3% on VSS (run r04). A 10.8 um pitch keeps every strap of the
# coarser mesh, so the die's bumps still land on their own net.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 5.4

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's default V6 arrays stand 34 nm apart, and the deck wants 45 nm
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

add_pdn_connect -grid core -layers {M7 M8}

# pdngen's default V8 arrays fail the GDS wire check
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# The fakeram supply pins are M4 stripes across the macro. The core's M5
# and M6 straps pass over the macros, which block M1 to M4 only.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram_256x64 fakeram7_128x64} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
