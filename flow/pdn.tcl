# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The block's supply pins are M9 straps, which alternate between the nets every 15 um, so each net's
# straps stand 30 um apart. Below them, narrow M5 (vertical) and M6 (horizontal) straps at 10.8 um
# pitch, as in the platform's grid, carry the rails up to M9. The plan had the rails fed by direct
# stacks from M2 to M9, but check_power_grid finds every rail open through such stacks (the break is
# at their single V5 cut), while this grid passes. An M8 strap over the rows would leave the rails of
# the other net without a way up, so M8 carries only the horizontal sides of a ring in the core margin.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_ring -grid core -layers {M8 M9} -widths {0.5 0.5} -spacings {0.2 0.2} -core_offsets {0.8 0.8}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 13.4 -pitch 30.0 -offset 6.0 -extend_to_core_ring
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# At the default cut pitch the V6 and V8 cuts break the spacing rules, so the stacks to M9 use 0.114 um.
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch {0.114 0.114}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# MEMORY GRID
# The memories' supply pins are M4 bars across the macro. M5 straps over each macro cross every bar, so
# a narrow macro is fed even where no core strap passes over it.
define_pdn_grid -name memories -macro -cells $::env(MEMORY_MACROS) -voltage_domains CORE \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
