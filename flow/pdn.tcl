read_db $::env(FLOW_BUILD)/2_floorplan.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Track use of a strap layer, VDD and VSS together. A strap of width w takes every track
# whose minimum wire would come nearer than the wide-wire spacing of 0.072 um, that is
# (w + minimum width + 2 x 0.072) / track pitch, rounded up.
#   M5 core    0.600 um: (0.600 + 0.024 + 0.144) / 0.048 = 16 tracks, 32 a pair in 8.0 um (167 tracks), 19.2%
#   M5 macros  0.216 um: (0.216 + 0.024 + 0.144) / 0.048 =  8 tracks, 16 a pair in 3.024 um (63 tracks), 25.4%
#   M6         0.544 um: (0.544 + 0.032 + 0.144) / 0.064 = 12 tracks, 24 a pair in 8.0 um (125 tracks), 19.2%
#   M7         0.544 um: (0.544 + 0.032 + 0.144) / 0.064 = 12 tracks, 24 a pair in 7.68 um (120 tracks), 20.0%
# The limit holds for each layer as a whole. Macros cover about a third of the core, so
# M5 as a whole stays near 17%.
#
# The chip feeds the block only at the north and south ends of the M7 straps, so the drop
# is set by the north-south resistance of M7 and M5 and by the links between them. M7 is
# at the widest strap that the kit's width table allows (0.544 um), so the straps stand as
# close as the limit lets them. M6 takes the widest strap too, to share the east band's
# load among more M7 straps, and the macro straps are widened for more cuts on the
# macros' M4 supply pins.

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.600 -spacing 3.400 -pitch 8.0 -offset 1.0 -snap_to_grid
add_pdn_stripe -grid core -layer M6 -width 0.544 -spacing 3.456 -pitch 8.0 -offset 2.0 -snap_to_grid
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 3.296 -pitch 7.68 -offset 3.0 -snap_to_grid \
  -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen packs the V6 cuts 34 nm apart, and the deck wants 45 nm
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# macros: M5 straps over each macro join its M4 supply pins to the core M6 straps
define_pdn_grid -macro -name macros -voltage_domains CORE -grid_over_boundary -halo {2 2 2 2} \
  -cells {fakeram7_2048x39 fakeram_256x64 fakeram_256x128 fakeregfile_128x64}
add_pdn_stripe -grid macros -layer M5 -width 0.216 -spacing 1.296 -pitch 3.024 -offset 0.6 -snap_to_grid
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(FLOW_BUILD)/3_pdn.odb
