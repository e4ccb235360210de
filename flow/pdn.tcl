# Elblag-VTX power grid

# Connect the supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
# M7 is the top layer of the block and carries its supply pins. The chip grid owns M8 and M9.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 2.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via array between M6 and M7 puts cuts 34 nm apart against the 45 nm rule,
# so the cut pitch is set by hand.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}

# Connect the SRAMs
# Their supply pins are M4 bars under the core's M5 straps, so the macro grid only adds vias.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram_256x128 fakeram7_256x32 fakeram7_64x256} \
  -orient {R0 MX MY R180} -halo {0.54 0.54 0.54 0.54}
add_pdn_connect -grid sram -layers {M4 M5}

# Lay the grid
pdngen
