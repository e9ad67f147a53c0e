include = "signoff/xbar_slice.limits.toml"
design = "designs/xbar_slice.json"

[files]
synth = "build/xbar_slice/1_synth.v"
odb = "build/xbar_slice/6_final.odb"
gds = "build/xbar_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/xbar_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xbar_slice.sdc"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["macros/fakeregfile_64x64.v"]

# Budgets of the slice ports, from the top's cluster and target budgets
[[timing.port]]
name = ["bus_valid"]
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["bus_*", "wbus_*", "ret_*", "credit_*", "pull_*", "busy", "core_rst_n", "tg_*"]
modes = ["func"]
input_ns = [0.0, 0.75]
output_ns = [0.0, 0.75]

# The scan ports have no functional budget of their own, so they take the shift share of the period
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis, and the three chains are stitched at placement"

[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"
