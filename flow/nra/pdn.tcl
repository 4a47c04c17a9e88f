# Top power grid

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Band: rails on M1 and M2 and straps on M5 and M6, as in the lane
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 straps over the band and between the lanes, landing on the band's M6
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0

# M8 spreads each bump's current across the M9 straps
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.0

# M9 over the whole block in straps of VDD and VSS in turn, 3 um apart, so
# that each 16 um bump pad lands on straps of its own rail wherever it
# stands. Straps stay under 1.805 um, above which the rules ask for two cuts
# from below, and the deck bars M9 wider than 2 um.
add_pdn_stripe -grid top -layer M9 -width 1.8 -spacing 1.2 -pitch 6.0 -offset 1.0

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Cuts between M6 and M7 at the deck's V6 spacing, and between M8 and M9 at its V8 spacing
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Lanes: M7 straps in VDD and VSS pairs on a 2.7 um pitch, VDD 0.34 um west
# and VSS 0.34 um east of the lane's centre, which lands a strap of each rail
# beside every M6 supply pin's centre. The lane grid's own M7 keeps the core
# grid's M7 off the lanes.
# The pairs are one set of VDD and VSS, since pdngen silently drops the
# straps of a second set on the same layer that come within 0.144 um of the
# first, and a pair's straps stand 0.136 um apart. Its 51 sets give one strap
# more at each lane edge, VDD at the west and VSS at the east, which lands on
# M8 only.
define_pdn_grid -name lane -macro -cells nra_lane -voltage_domains CORE
add_pdn_stripe -grid lane -layer M7 -width 0.544 -spacing 0.136 -pitch 2.7 -offset 0.794 -starts_with POWER -number_of_straps 51
add_pdn_connect -grid lane -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid lane -layers {M7 M8}

# SRAMs: M5 straps across each one's M4 supply pins
define_pdn_grid -name sram -macro -cells {fakeram.*} -voltage_domains CORE -halo 1
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
