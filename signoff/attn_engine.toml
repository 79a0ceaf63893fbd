include = "signoff/attn_engine.limits.toml"
design = "design.json"
patience = 3

# The routed-database stage reads the parasitics of its own input (-D layout=5_route).
[vars]
layout = "6_final"

[files]
synth = "build/flow/results/asap7/attn_engine/base/1_2_yosys.v"
odb = "build/flow/results/asap7/attn_engine/base/$layout.odb"
gds = "build/flow/results/asap7/attn_engine/base/6_final.gds"

# MEMORIES
[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SCAN
# In the functional mode the chain ports carry nothing, and they get the cache stream's budget.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into chains after global placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_reg_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through the reset synchronizer of its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.cross_req_reg", "u_reg_port.cross_ack_reg"]
reason = "request and acknowledge of the four-phase register handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.u_sync.sync_stage2_reg", "u_reg_reset.u_sync.sync_stage2_reg"]
reason = "each domain's released reset is synchronized into the other domain, which then clears its handshake state"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.cross_we_reg", "u_reg_port.cross_status_reg", "u_reg_port.cross_wdata[*]_reg", "u_reg_port.cross_rdata[*]_reg"]
reason = "payload held stable from the request until the acknowledge returns and read only after the synchronized handshake"

# CLOCK GATES IN RESET
# Coverage and mutants run this bench on the RTL only, so its checkers can bind to the kit's gate cell.
[[extra_bench]]
top = "reset_gate_tb"
files = ["tb/reset_gate_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+seed=1", "+seed=2"]
