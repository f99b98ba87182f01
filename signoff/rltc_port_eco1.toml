# rltc_port sign-off configuration, release 1.1 (ECO 1)

include = "signoff/rltc_port.limits.toml"
name = "rltc_port_eco1"
design = "designs/rltc_port_eco1.json"

[vars]
build = "build"

# The patched RTL's synthesis, and the ECO on release 1.0's routed database
[files]
synth = "$build/eco1/rltc_port/results/asap7/rltc_port/base/1_2_yosys.v"
odb = "$build/eco1/rltc_port/results/asap7/rltc_port/base/6_final.odb"
gds = "$build/eco1/rltc_port/results/asap7/rltc_port/base/6_final.gds"

# ECO 1 against release 1.0's routed partition
# The ECO adds the two registers of the QP_BASE restart and six gates
# beside the summary writer, clocks the registers from the loss flag's
# leaf of the prt_clk tree, and moves no placed cell.
[frozen]
start = "$build/rltc_port/results/asap7/rltc_port/base/6_final.odb"
keep = ["placement", "clock_tree", "pins", "pin_order", "outline"]
except = ["u_summary_writer.base_in_w1*", "u_summary_writer.base_in_w2*"]
reason = "ECO 1's two new registers, base_in_w1 and base_in_w2, which join the prt_clk tree as sinks on the loss flag's leaf"

# Goals of ECO 1, set from the patched RTL's synthesis before the layout
# run: two registers and six gates, no placed cell moved
[[goal]]
figure = "cells_added"
max = 8

[[goal]]
figure = "cells_moved"
max = 0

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
