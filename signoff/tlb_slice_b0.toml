include = "signoff/tlb_slice_b0.limits.toml"
name = "tlb_slice_b0"
design = "designs/tlb_slice.json"
patience = 3

# The B0 netlist is proved against the routed A0 netlist.
[files]
synth = "build/tlb_slice/6_final.v"
odb = "build/tlb_slice_b0/6_final.odb"
gds = "build/tlb_slice_b0/6_final.gds"

# functional and scan shift, with the B0 hold uncertainty and transition
[[mode]]
name = "func"
sdc = ["constraints/tlb_slice_b0.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tlb_slice_b0.shift.sdc"]

# the reset reaches every flop through its buffer tree, so it leaves less of the cycle to the top
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.5]

# the PA buffer's pointers need pa_ready in the same cycle as the transfer
[[timing.port]]
name = "pa_ready"
modes = ["func"]
input_ns = [0.0, 0.8]

# every slice port is registered at its pin, so the top's wires get most of the cycle
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.95]
output_ns = [0.0, 0.95]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# micro-TLB data, L2 tags and L2 data
[[macro]]
name = "fakeram_32x46"

[[macro]]
name = "fakeram7_256x34"

[[macro]]
name = "fakeram_256x64"

# The A0 netlist already holds the scan chains, so equivalence compares them too.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "synthesis"
reason = "scan chains are stitched after placement, in the A0 netlist that the ECO starts from"

# The ECO starts from the routed A0 slice and keeps its logic, ports, pins, outline, placement and clock tree.
# One leaf clock buffer is resized in place, and one logic cell beside it steps aside for it.
[frozen]
start = "build/tlb_slice/6_final.odb"
keep = ["logic", "ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["clkbuf_leaf_44_core_clk", "_41522_"]
reason = "clkbuf_leaf_44_core_clk (BUFx12 to BUFx24) is resized in place for the 70 ps clock transition; _41522_ overlapped the wider buffer and was moved by legalization"
