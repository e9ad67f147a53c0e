include = "signoff/xbar.limits.toml"
design = "design.json"
# The top reads the layout flat, with its eight slices: about 177,000 cells
patience = 3

[files]
synth = "build/xbar/1_synth.v"
odb = "build/xbar/6_final.odb"
def = "build/xbar/6_final.def"
gds = "build/xbar/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/xbar.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xbar.sdc"]

[[macro]]
name = "xbar_slice"
lef = "build/xbar_slice/abstract/xbar_slice.lef"
gds = "build/xbar_slice/6_final.gds"
report = "build/signoff/xbar_slice/report.json"
lib = { slow = "build/xbar_slice/abstract/xbar_slice_ss.lib", typical = "build/xbar_slice/abstract/xbar_slice_tt.lib", fast = "build/xbar_slice/abstract/xbar_slice_ff.lib" }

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

# The scan ports have no locked functional budget, so they take the shift share of the period
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis, and the seven spine chains are stitched at placement"

[[allow]]
what = "unread_input"
names = ["rp_wdata[16]", "rp_wdata[17]", "rp_wdata[18]", "rp_wdata[19]", "rp_wdata[20]", "rp_wdata[21]", "rp_wdata[22]", "rp_wdata[23]", "rp_wdata[24]", "rp_wdata[25]", "rp_wdata[26]", "rp_wdata[27]", "rp_wdata[28]", "rp_wdata[29]", "rp_wdata[30]", "rp_wdata[31]"]
reason = "no register has a field above bit 15, and writes to the upper half are ignored"

[[allow]]
what = "constant_output"
names = ["rp_rdata[16]", "rp_rdata[18]", "rp_rdata[19]", "rp_rdata[20]", "rp_rdata[21]", "rp_rdata[23]", "rp_rdata[24]", "rp_rdata[25]", "rp_rdata[26]", "rp_rdata[29]", "rp_rdata[31]"]
reason = "no register has a field above bit 15, and the ID value 0x5842_0001 has these upper bits at 0, so they always read 0"

[[crossing]]
scheme = "synchroniser"
from = ["port_request"]
reason = "rp_req as registered on reg_clk, taken into core_clk by a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["core_acknowledge"]
reason = "the core's acknowledge, taken back into reg_clk by a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["port_write", "port_addr", "port_wdata"]
reason = "the access fields as registered on reg_clk, held for as long as the registered request is high, and taken into core_clk registers through a clock gate that only the synchronized request opens, in the cycle in which it first reads high"

[[crossing]]
scheme = "qualified"
from = ["core_read_data"]
reason = "loaded when the core performs the access and held while its acknowledge is high, through a core reset too, and taken on reg_clk only when rp_ack rises, which is after the synchronized acknowledge has risen during the request"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "reset pins, both edges synchronized in their own domain by a two-stage synchronizer, the core reset then through one registered copy per spine group and slice, and taken synchronously by every flop"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "in scan test the reset pins drive the internal resets directly, bypassing the synchronizers"

[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"
