# frg_top power grid: band rails up to M7, and an M8/M9 mesh over the die
# that also takes up the M7 straps of every slice

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Band and channels
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.16

# Mesh. Long M8 and M9 edges need 1 um to their neighbours, so each pair
# of straps keeps 2 um between its rails.
add_pdn_stripe -grid core -layer M8 -width 1.2 -spacing 2.0 -pitch 21.6 -offset 4.32
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.0 -pitch 25.0 -offset 6.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays above M5 put their cuts closer than the 45 nm (V6,
# V7) and 57 nm (V8) that the design rules ask for.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.1 0.1}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.1 0.1}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.12 0.12}

# Slices: their M7 straps up to the mesh
define_pdn_grid -name slice -voltage_domains CORE -macro -cells frg_slice -halo 0
add_pdn_connect -grid slice -layers {M7 M8} -cut_pitch {0.1 0.1}
