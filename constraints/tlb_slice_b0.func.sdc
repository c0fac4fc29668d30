# Slice constraints, functional mode, B0 stepping

source constraints/tlb_slice.func.sdc

# B0 hold uncertainty, and data and clock transition
set_clock_uncertainty -hold 10 [get_clocks core_clk]
set_max_transition 90 [current_design]
set_max_transition 70 -clock_path [all_clocks]
