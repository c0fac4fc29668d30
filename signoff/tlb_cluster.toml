# The bumps' feed points for the drop analysis come from flow/tlb_cluster/power_sources.toml, which
# flow/tlb_cluster/bump_sources.tcl generates from the power grid (make cluster-sources).
include = ["signoff/tlb_cluster.limits.toml", "flow/tlb_cluster/power_sources.toml"]
design = "designs/tlb_cluster.json"
patience = 4

# The layout is built from the RTL of the commit that flow/cluster.mk names and brought to the tree's RTL by a
# functional ECO, so the netlist is proved against the synthesis of the tree's RTL.
[files]
synth = "build/tlb_cluster/1_synth_eco.v"
odb = "build/tlb_cluster/6_final.odb"
gds = "build/tlb_cluster/6_final.gds"

# functional and scan shift
[[mode]]
name = "func"
sdc = ["constraints/tlb_cluster.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tlb_cluster.shift.sdc"]

# the hardened slice, placed eight times
[[macro]]
name = "tlb_slice"
lef = "build/tlb_slice/views/tlb_slice.lef"
gds = "build/tlb_slice/6_final.gds"
lib = { slow = "build/tlb_slice/views/tlb_slice_ss.lib", typical = "build/tlb_slice/views/tlb_slice_tt.lib", fast = "build/tlb_slice/views/tlb_slice_ff.lib" }
# the slice's own full sign-off run, made by make slice-signoff
report = "build/signoff-slice/report.json"

# the slices' memories
[[macro]]
name = "fakeram_32x46"

[[macro]]
name = "fakeram7_256x34"

[[macro]]
name = "fakeram_256x64"

# scan is stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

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

# the functional ECO on the routed base, before fill
[frozen]
start = "build/tlb_cluster/5_6_vt.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the functional ECO adds an inverter and a NOR2 gate at the D pin of each of the walk queue's 16 stale flops and routes the top again from its guides, and leaves every port, pin, start cell and the clock tree as built"
