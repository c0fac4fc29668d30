# Cluster top settings after placement

# clock tree
# The tree buffers are the first threshold voltage's BUFx12, on M5 wires as the estimate assumes.
set clock_buffer BUFx12_ASAP7_75t_L
set clock_cluster_size 24
set clock_cluster_diameter 40

# Each tap's band flops are balanced to its slice's flops, and its clock gates' flops to its ungated flops, to
# within this many ps at SS on the placement estimate. Half a delay buffer is the finest step.
set clock_balance_tolerance 12

# The band's flops are put this many ps behind the slices' flops. Both hang on the same spine, so the spine's routed
# wires move them alike.
set clock_balance_target 0

# A clock leaf wider than this, in x and y together, is split under buffers of its own.
set clock_leaf_span 50

# The slices' clock trunk has a repeater at least this often, in microns.
set clock_repeater_spacing 50

# timing repair at both corners
# The hold margin covers the 5 ps that the B0 stepping adds to the hold uncertainty, and what the routed clock
# nets move. The slice's views carry the derates, so flat timing no longer reads hold across the boundary worse.
set setup_margin 10
set hold_margin 12

# routing
set signal_layers M2-M7
set clock_layers M4-M7
# M2 and M3 keep room for pin access. The band is sparse, but its middle, where the bank responses meet the
# broadcast, overflowed a few edges on M4 and M6 with 0.2 above M3, at a quarter of their tracks in use overall.
set routing_adjustments {M2 0.6 M3 0.5 M4 0.1 M5 0.1 M6 0.1 M7 0.1}
set route_wns_floor -60

# fill
set filler_masters {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
