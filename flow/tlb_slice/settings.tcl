# Slice flow settings

# design
set build build/tlb_slice
set constraints [expr {[info exists ::env(SLICE_SDC)] ? $::env(SLICE_SDC) : "constraints/tlb_slice.func.sdc"}]

# floorplan
set utilization 0.54
# The clock tree, repair and hold buffers took the cell area from 5,228 um2 in the scan netlist to 6,257.5 um2
# (+20%) in the routed slice of commit c69e58a, so the allowance is 20%. It gives a core of 102.816 x 180.36 um.
set repair_allowance 0.20
set core_height 180.36
set core_margin 2.16
set sram_column_start 4.32
set sram_pitch 43.2
set macro_halo 0.54
set keepout_min_width 2.16
set hold_buffers_per_input 5
set pin_layer M5
set pin_pitch_max 0.192
set north_pins {sm_*}
set south_pin_order {bank_req_* bank_rsp_* bcast_* core_clk rst_n scan_* inval_busy miss_* pa_*}
set tap_distance 25

# scan
set scan_chain_count 4

# routing
set bottom_routing_layer M2
set top_routing_layer M6

# placement and repair
set place_density 0.60
set data_slew_target 90
set clock_slew_target 70
