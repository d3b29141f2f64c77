# Slice power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps; the M6 straps are the slice's supply pins, which the top
# reaches with M7 vias
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM supply pins run east-west on M4 across each macro, so each macro gets
# its own M5 straps, joined to every pin below and to the M6 pins above. The
# core's 5.4 um pitch left the release SRAM (6 um wide, about 4 mW) on one
# strap a net, which dropped 11 mV. The straps keep 0.6 um or more clear of
# the west edge, where the signal pins are. The straps are 0.12 um wide on both
# SRAMs: a wider strap takes a generated M4-M5 via whose M4 fills the 96 nm pin,
# an even multiple of the minimum width, which rule M4.W.3 forbids.
define_pdn_grid -name release_sram -voltage_domains CORE -macro -cells {fakeram_32x46} -halo 2.0
add_pdn_stripe -grid release_sram -layer M5 -width 0.12 -spacing 0.072 -pitch 0.864 -offset 0.6
add_pdn_connect -grid release_sram -layers {M4 M5}
add_pdn_connect -grid release_sram -layers {M5 M6}

define_pdn_grid -name data_sram -voltage_domains CORE -macro -cells {fakeram7_64x256} -halo 2.0
add_pdn_stripe -grid data_sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_connect -grid data_sram -layers {M4 M5}
add_pdn_connect -grid data_sram -layers {M5 M6}
