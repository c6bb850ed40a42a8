# Power grid: M1 and M2 rails, M5 straps over cells and macros, M6 to M9 straps

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The block's supply pins are its M9 straps. Every layer from M5 up carries
# straps, since a via stack from M5 straight to M8 leaves M6 and M7 pads
# 1.6 um tall, which break the deck's 640 nm width limit on M6 and its V7
# enclosure (route-channel).
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays put V6 cuts 34 nm apart where the deck asks for 45,
# and the V8 arrays break the GDS check, so both get their cut pitch here.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Memories
# Every macro has its supply on horizontal M4 stripes, which the M5 straps
# cross when the macro stands upright in R0 or MY.
define_pdn_grid -name memories -voltage_domains CORE -macro -orient {R0 MY R180 MX} \
  -halo {1.0 1.0 1.0 1.0} -default
add_pdn_connect -grid memories -layers {M4 M5}
