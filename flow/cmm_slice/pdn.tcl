# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# The M6 straps are the block's supply pins, where the top's M7 straps land,
# so the slice's 0.7% of drop is spent below them. A map SRAM draws 4.3 mA
# over its 16.7 um width. With M5 straps every 2.7 um (six of each net over a
# macro) and M6 straps every 5.4 um, each M5 segment between M6 crossings
# carries about 0.17 mA, which drops about 0.5 mV along the strap and 1 mV
# in the M5 to M6 vias, some 2 mV or 0.3% of 0.7 V in all. The stock 5.4 um
# M5 pitch doubles that.
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width $pdn(rail_width) -followpins
add_pdn_stripe -grid core -layer M2 -width $pdn(rail_width) -followpins
add_pdn_stripe -grid core -layer M5 -width $pdn(m5_width) -pitch $pdn(m5_pitch) -offset $pdn(m5_offset)
add_pdn_stripe -grid core -layer M6 -width $pdn(m6_width) -pitch $pdn(m6_pitch) -offset $pdn(m6_offset)
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM GRID
# The SRAM supply pins are M4 bars across the macro, picked up by the M5 straps.
define_pdn_grid -name sram -macro -cells $macros -halo [lrepeat 4 $floorplan(macro_halo)]
add_pdn_connect -grid sram -layers {M4 M5}
