# rltc_port sign-off configuration

include = "signoff/rltc_port.limits.toml"
design = "designs/rltc_port.json"

[vars]
build = "build"

[files]
synth = "$build/rltc_port/results/asap7/rltc_port/base/1_2_yosys.v"
odb = "$build/rltc_port/results/asap7/rltc_port/base/6_final.odb"
gds = "$build/rltc_port/results/asap7/rltc_port/base/6_final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/rltc_port_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rltc_port_shift.sdc"]

# Drivers and loads of every port, in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Port budgets of the partition, derived from the top's floorplan
[[timing.port]]
name = ["pcs_*"]
modes = ["func"]
input_ns = [0.030, 0.225]

[[timing.port]]
name = ["sum_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.600]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["fc_out_alive", "fc_out_req", "fc_out_vl*", "fc_out_fccl*", "fc_in_ack"]
modes = ["func"]
output_ns = [0.0, 0.611]

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_crossing_buffer.write_pointer*", "u_crossing_buffer.read_pointer*"]
reason = "Gray pointers of the crossing buffer, one bit changing per write or read; synthesis merges each pointer's top Gray bit with its binary twin"

[[crossing]]
scheme = "synchroniser"
from = ["u_crossing_buffer.prt_request*", "u_crossing_buffer.prt_acknowledge*", "u_crossing_buffer.core_request*", "u_crossing_buffer.core_acknowledge*"]
reason = "four-phase reset handshake between the two sides of the crossing buffer"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.prt_request*", "u_regs.core_request*", "u_regs.snapshot_toggle*", "u_regs.clear_toggle*", "u_regs.prt_acknowledge_reg*", "u_regs.core_acknowledge_reg*", "u_regs.prt_active*", "u_regs.core_active*", "u_regs.reg_active*"]
reason = "register slice requests, acknowledges, command toggles and domain states"

[[crossing]]
scheme = "qualified"
from = ["u_regs.address*", "u_regs.wdata*", "u_regs.write*", "u_regs.prt_rdata*", "u_regs.core_rdata*"]
reason = "register slice address, write data and read data, held from request to acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["fc_in_req", "fc_in_alive", "fc_out_ack"]
reason = "credit handshake and liveness from the partner partition"

[[crossing]]
scheme = "qualified"
from = ["fc_in_vl", "fc_in_fccl"]
reason = "partner's VL and FCCL, held from its request's rise to the acknowledge's rise"

[[crossing]]
scheme = "reset"
from = ["prt_rst_n", "core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each domain's reset pin, through its reset synchronizer"

[[crossing]]
scheme = "static"
from = ["scan_en"]
modes = ["func"]
reason = "held at 0 in functional operation and changed only between shift and capture"

# Scan
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches between clock domains on the scan chains, transparent while the launching clock is low"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after synthesis; scan_in and scan_out are tied off in the RTL and joined to the chains in the layout"

# Power on the workload, release 2.0
[[goal]]
figure = "power_mw"
max = 21.0
