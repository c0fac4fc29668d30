# Cluster top power grid

set input 2_2_scan
source [file join [file dirname [info script]] open.tcl]

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and the band's straps
# M3 and M6 stop at the slices, whose abstract blocks them. M7 crosses the slices and lands on their M6 straps.
# The rails reach M6 through upright M3 straps, with one via stack from M3 to M6 where they cross. Straps on M5,
# joined to every rail by a stack, left an M4 pad every 0.54 um along each strap (67,504 a supply), which took a
# third of the band's horizontal M4 tracks and brought most of the detailed route's M4 markers. With M3 straps M4
# keeps about 4,600 pads a supply, all under the M6 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M3 -width 0.09 -spacing 0.126 -pitch 4.32 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 1.0

# bump layers
# Each rail's bumps are 16 um wide at 40 um pitch. With a strap of each rail every 8 um on M8 and M9, every bump
# covers two straps of its own rail.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0

# vias
# The cut pitches keep the V6 and V8 arrays at the deck's spacing, which the default arrays break.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M3}
add_pdn_connect -grid core -layers {M3 M6} -max_rows 1 -max_columns 1
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# slices
# The slice's supply pins are its M6 straps. The top's M7 straps land on them through V6 only.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells tlb_slice
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen

write_db $build/2_3_pdn.odb
