# CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The partitions' grid up to M6, then M7 straps across the partitions and a mesh of M8 and
# M9 above, whose M9 straps are the supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 straps stand on the routing tracks (0.064 um pitch), and each pair leaves only the
# minimum space between its rails, so that it blocks as few signal tracks as it can.
add_pdn_stripe -grid core -layer M7 -width 0.416 -spacing 0.096 -pitch 10.752 -offset 2.008 -starts_with GROUND

# The M8 and M9 straps follow the chip's power bumps. Each VSS bump has a VSS strap
# through its centre, and each VDD bump a VDD strap 6.25 um to either side of its centre.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 4.65 -pitch 12.5 -offset 2.67 -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 4.65 -pitch 12.5 -offset 2.67 -starts_with POWER

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default via arrays break the deck's cut spacing from V6 up, so these connections take a
# wider cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# PARTITION GRID
# Each partition's supply pins are its M6 straps, met by the M7 straps over it.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {tl1_quadrant tl1_addr_tag} \
  -halo [lrepeat 4 $::env(MACRO_KEEPOUT)]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.08 0.08}
