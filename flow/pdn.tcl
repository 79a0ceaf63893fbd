# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The rails are fed by via stacks at each M9 crossing. M9 straps alternate between the nets every 15 um,
# so each net's straps stand 30 um apart and every row segment of 17 um or more meets both. Each stack
# keeps to four cuts across, which leaves most of the vertical tracks under a strap free for signals.
# M8 carries the horizontal sides of a ring in the core margin, which joins the M9 straps at both ends.
# An M8 strap over the rows (or over a memory's M4 supply bars) would leave the rails of the other net
# beneath and beside it with no way up to M9. The M9 straps and ring sides are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_ring -grid core -layers {M8 M9} -widths {0.5 0.5} -spacings {0.2 0.2} -core_offsets {0.8 0.8}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 13.4 -pitch 30.0 -offset 6.0 -extend_to_core_ring
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch {0.114 0.114} -max_columns 4

# At the default cut pitch the V8 cuts break the spacing rules (and V6 inside stacks), so stacks and
# the ring's M8 to M9 joins use 0.114 um.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# MEMORY GRID
# The memories' supply pins are M4 bars across the macro. M9 straps over each macro cross every bar, so
# each macro is fed even where no core strap passes over it.
define_pdn_grid -name memories -macro -cells $::env(MEMORY_MACROS) -voltage_domains CORE \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid memories -layer M9 -width 1.2 -spacing 0.8 -pitch 4.0 -offset 0.8
add_pdn_connect -grid memories -layers {M4 M9} -cut_pitch {0.114 0.114}
