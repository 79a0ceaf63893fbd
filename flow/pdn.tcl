# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Straps run on M8 (horizontal) and M9 (vertical), alternating between the nets every 7.5 um, so each
# net's straps stand 15 um apart. M5 straps 0.216 um wide, 5 um apart for each net, carry the stacks from
# the rails and meet the M8 straps of their net at every crossing. A stack straight from M2 to M9 would
# have to pass the M8 straps, which leaves the rails beneath them without one (pdngen PDN-0178), and
# check_power_grid finds every rail open through the direct stacks it does build (PSM-0038, broken at
# their single V5 cut). With straps 30 um apart and 0.12 um M5 the placed design dropped 29.6% at 0.1
# input activity, and the M5 straps were the largest share of it. The M9 straps are the block's pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 2.284 -pitch 5.0 -offset 6.74
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 5.9 -pitch 15.0 -offset 6.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 5.9 -pitch 15.0 -offset 6.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# At the default cut pitch the V6 and V8 cuts break the spacing rules, so the stacks above M5 use 0.114 um.
# A stack from M5 to M8 leaves a pad on M6 as tall as its via array. Under the full 1.6 um M8 strap that
# was 14 rows of cuts and a pad 1.536 um tall, against the 0.64 um maximum width of M6 (rule M6.W.2, 266
# markers in run r6); six rows give pads 0.624 um tall.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.114 0.114} -max_rows 6
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# MEMORY GRID
# The memories' supply pins are M4 bars across the macro. Narrow M5 straps over each macro cross every
# bar and reach the M8 straps, so a narrow macro is fed even where no M9 strap passes over it.
# The halo also keeps the core grid's M5 straps and stacks away from the macro. At 2.0 um it kept them off
# the first rail above the south-west key memory's placement halo (y = 51.03 um), whose cells were then fed
# along the rail from the channel's far side: 3.14% static drop on VDD at SS in run r21. At 1.8 um the stack
# on that rail fits, and the same routed database gave 2.23% (sign-off's ir check on run r21's final
# database with only the supply grid built again).
define_pdn_grid -name memories -macro -cells $::env(MEMORY_MACROS) -voltage_domains CORE \
  -halo {1.8 1.8 1.8 1.8}
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M8} -cut_pitch {0.114 0.114} -max_rows 6
