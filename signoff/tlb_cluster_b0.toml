# The bumps' feed points for the drop analysis come from flow/tlb_cluster/power_sources.toml, which
# flow/tlb_cluster/bump_sources.tcl generates from the power grid (make cluster-sources).
include = ["signoff/tlb_cluster_b0.limits.toml", "flow/tlb_cluster/power_sources.toml"]
name = "tlb_cluster_b0"
design = "designs/tlb_cluster.json"
patience = 4

# The B0 netlist is proved against the routed A0 netlist.
[files]
synth = "build/tlb_cluster/6_final.v"
odb = "build/tlb_cluster_b0/6_final.odb"
gds = "build/tlb_cluster_b0/6_final.gds"

# functional and scan shift, with the B0 hold uncertainty
[[mode]]
name = "func"
sdc = ["constraints/tlb_cluster_b0.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tlb_cluster_b0.shift.sdc"]

# the B0 slice, placed eight times
[[macro]]
name = "tlb_slice"
lef = "build/tlb_slice_b0/views/tlb_slice.lef"
gds = "build/tlb_slice_b0/6_final.gds"
lib = { slow = "build/tlb_slice_b0/views/tlb_slice_ss.lib", typical = "build/tlb_slice_b0/views/tlb_slice_tt.lib", fast = "build/tlb_slice_b0/views/tlb_slice_ff.lib" }
# the B0 slice's own full sign-off run, made by make slice-b0-signoff
report = "build/signoff-slice-b0/report.json"

# the slices' memories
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

# resets and the register port cross between core_clk and reg_clk
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "outside reset pins, each through its own synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr_reg.request", "u_csr_core.acknowledge"]
reason = "the register port's request and acknowledge, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_csr_reg.request_write", "u_csr_reg.request_addr", "u_csr_reg.request_wdata"]
to = ["u_csr_core.access_write", "u_csr_core.access_addr", "u_csr_core.access_wdata"]
reason = "held by the register side while its request stands, and taken when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_csr_core.read_data"]
to = ["u_csr_reg.csr_rdata"]
reason = "held by the core side while its acknowledge stands, and taken when the synchronized acknowledge rises. A core_clk reset can cut the acknowledge short, and with core_rst_n low for at least 10 ns (*Interface*, section Clocks, resets and test) the core side rewrites the data only after the register side has taken it"

# The ECO starts from the routed A0 top and keeps its logic, ports, pins, outline, placement and clock tree.
# except is filled from the ECO's list of clock buffers resized in place and start cells moved by legalization
# (reports/eco_b0_changes.txt in the B0 build).
[frozen]
start = "build/tlb_cluster/6_final.odb"
keep = ["logic", "ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = []
reason = "clock buffers are resized in place for the 70 ps clock transition, and cells that legalization moves aside are listed with them"
