include = "signoff/cmm_slice.limits.toml"
design = "designs/cmm_slice.json"

[files]
synth = "build/cmm_slice/1_synth.v"
odb = "build/cmm_slice/6_final.odb"
gds = "build/cmm_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cmm_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cmm_slice_shift.sdc"]

# Slice budget: the top side gets 65% of the period, the slice keeps 35%
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.612]
output_ns = [0.0, 0.612]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "cmm_rx_phy"
lef = "views/cmm_rx_phy.lef"
lib = { slow = "views/cmm_rx_phy_ss.lib", typical = "views/cmm_rx_phy_tt.lib", fast = "views/cmm_rx_phy_ff.lib" }
model = ["tb/cmm_rx_phy_model.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after synthesis"

[power]
mode = "func"
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a low-transparent lockup latch ends each scan chain, so the next chain at the top sees the last bit half a cycle late and holds it over the clock skew between the levels"

[[allow]]
what = "unread_input"
names = ["cand_data[62]", "cand_data[63]"]
reason = "bits 63:62 of the slice bus word hold the channel-8 word kind, which the slice receives decoded on cand_kind; the bus keeps the word as received (Interface, slice bus kinds)"

[[allow]]
what = "constant_output"
names = ["res_data[95]", "stat_set0[0]"]
reason = "bit 95 of a slice result is the result kind, always 0 for a candidate result (Interface, candidate result); set 0 only ever holds even events, so bit 0 of its event id is always 0 (Specification, copies and sets)"
