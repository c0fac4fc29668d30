# Slice constraints, scan shift, B0 stepping

source constraints/tlb_slice.shift.sdc

# B0 hold uncertainty, and data and clock transition
set_clock_uncertainty -hold 10 [get_clocks core_clk]
set_max_transition 90 [current_design]
set_max_transition 70 -clock_path [all_clocks]
