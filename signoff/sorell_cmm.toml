include = ["signoff/sorell_cmm.limits.toml", "flow/sorell_cmm/bumps.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/sorell_cmm/1_synth.v"
odb = "build/sorell_cmm/6_final.odb"
gds = "build/sorell_cmm/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sorell_cmm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sorell_cmm_shift.sdc"]

[[macro]]
name = "cmm_slice"
lef = "build/cmm_slice/views/cmm_slice.lef"
gds = "build/cmm_slice/6_final.gds"
lib = { slow = "build/cmm_slice/views/cmm_slice_slow.lib", typical = "build/cmm_slice/views/cmm_slice_typical.lib", fast = "build/cmm_slice/views/cmm_slice_fast.lib" }

[[macro]]
name = "cmm_rx_phy"
lef = "views/cmm_rx_phy.lef"
lib = { slow = "views/cmm_rx_phy_ss.lib", typical = "views/cmm_rx_phy_tt.lib", fast = "views/cmm_rx_phy_ff.lib" }
model = ["tb/cmm_rx_phy_model.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

# The PHY views are written by views/gen_phy_views.tcl, which make phy-views
# runs into build/phy_views.
[[rebuilt]]
committed = "views/cmm_rx_phy*"
built = "build/phy_views/cmm_rx_phy*"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after synthesis"

# Reset edges and the status cuts around a reset, edge by edge
# (Sorell-CMM interface, Reset and Results)
[[extra_bench]]
top = "reset_edges_tb"
files = ["tb/cmm_phy_feed_pkg.sv", "model/cmm_ref_pkg.sv", "tests/reset_edges_tb.sv"]
plusargs = ["+seed=1", "+seed=2", "+seed=3", "+seed=4 +reset_cycles=11"]

[power]
mode = "func"
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"


[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a low-transparent lockup latch ends each of the top's own scan chains (24 to 26), as in the slices, so the bit at scan_out holds half a cycle past the clock edge"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_slice*.scan_in"]
modes = ["func"]
reason = "scan_en is held low in func, so no slice register takes its scan input; the slice views carry no arc from scan_in in this mode, and shift times these pins at 10 ns"

[[crossing]]
scheme = "static"
from = ["u_slice*.res_data[95]"]
to = ["u_merge.merged_data"]
reason = "bit 95 of a slice result is the result kind, tied to 0 inside every slice, so the slice view has no arc for it"

[[crossing]]
scheme = "static"
from = ["u_slice*.stat_set0[0]"]
to = ["status_data"]
reason = "set 0 only ever holds even events, so bit 0 of its event id is tied to 0 inside every slice and the slice view has no arc for it"
