# Cluster top, functional mode, B0 stepping

source constraints/tlb_cluster.func.sdc

# B0 hold uncertainty on every clock, and data and clock transition
set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition 90 [current_design]
set_max_transition 70 -clock_path [all_clocks]
