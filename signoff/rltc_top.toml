# rltc_top sign-off configuration

include = "signoff/rltc_top.limits.toml"
design = "design.json"

# The top runs its tools on about 45,000 cells, sixteen banks and four
# partitions, so each time-out is tripled.
patience = 3

[vars]
build = "build"

[files]
synth = "$build/rltc_top/results/asap7/rltc_top/base/1_2_yosys.v"
odb = "$build/rltc_top/results/asap7/rltc_top/base/6_final.odb"
gds = "$build/rltc_top/results/asap7/rltc_top/base/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

# The port partition, hardened once and placed four times. Each timing
# view is written in a session with one corner.
[[macro]]
name = "rltc_port"
lef = "$build/rltc_port/views/rltc_port.lef"
gds = "$build/rltc_port/results/asap7/rltc_port/base/6_final.gds"
lib = { slow = "$build/rltc_port/views/rltc_port_slow.lib", typical = "$build/rltc_port/views/rltc_port_typical.lib", fast = "$build/rltc_port/views/rltc_port_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/rltc_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rltc_top_shift.sdc"]

# Drivers and loads of every port, in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4


[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Constant outputs
[[allow]]
what = "constant_output"
names = ["evt_data[64]", "evt_data[65]"]
reason = "bits 65:64 of an event record are 0 in the record format of the trigger sequencer"

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_top_regs.core_request", "u_top_regs.core_acknowledge", "u_top_regs.core_tag_return"]
reason = "register block request towards the core domain, and the core side's acknowledge and returned tag"

[[crossing]]
scheme = "qualified"
from = ["u_top_regs.core_write*", "u_top_regs.core_address*", "u_top_regs.core_wdata*", "u_top_regs.core_rdata*", "u_top_regs.core_tag"]
reason = "register block address, write data, tag and read data, held from request to acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["u_qp_checker*.clear_status"]
reason = "each checker's registered clear status, read on reg_clk as a status bit"

# The credit handshake runs from partition pin to partition pin, and the
# synchronizers and the registers that take VL and FCCL lie inside the
# partner, where this level sees no flip-flop. The partition's own sign-off
# checks them under its synchroniser and qualified entries.
[[crossing]]
scheme = "other"
from = ["u_port*.fc_out_req", "u_port*.fc_out_alive", "u_port*.fc_in_ack"]
to = ["u_port*.fc_in_req", "u_port*.fc_in_alive", "u_port*.fc_out_ack"]
modes = ["func"]
reason = "credit request, liveness and acknowledge between paired partitions, each into a two-flop synchronizer inside the receiving partition"

[[crossing]]
scheme = "other"
from = ["u_port*.fc_out_vl", "u_port*.fc_out_fccl"]
to = ["u_port*.fc_in_vl", "u_port*.fc_in_fccl"]
modes = ["func"]
reason = "VL and FCCL, held by the sender from the request's rise to the acknowledge's rise and taken by the partner on its synchronized request"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.stage2"]
to = ["u_top_regs.u_core_reset_state.stage1*"]
reason = "the synchronized core reset, sampled on reg_clk so that the register block can tell whether the core domain is in reset"

[[crossing]]
scheme = "other"
from = ["prt_rst_n0", "prt_rst_n1", "prt_rst_n2", "prt_rst_n3", "core_rst_n", "reg_rst_n"]
to = ["u_port*.prt_rst_n", "u_port*.core_rst_n", "u_port*.reg_rst_n"]
modes = ["func"]
reason = "reset pins wired straight to the partitions' reset pins. Each partition synchronizes them itself, and its own sign-off checks those synchronizers, which are not seen from this level"

[[crossing]]
scheme = "reset"
from = ["prt_rst_n0", "prt_rst_n1", "prt_rst_n2", "prt_rst_n3", "core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each domain's reset pin, through the top's own reset synchronizers and the register block's synchronizers of the reset states"

[[crossing]]
scheme = "reset"
from = ["prt_rst_n0", "prt_rst_n1", "prt_rst_n2", "prt_rst_n3", "core_rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "each domain's reset pin, through its reset synchronizers, which shift like every other register"

[[crossing]]
scheme = "static"
from = ["scan_en"]
modes = ["func"]
reason = "held at 0 in functional operation and changed only between shift and capture"

# Scan
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches between clock domains on the top's segments of the scan chains, transparent while the launching clock is low"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after synthesis, and scan_in and scan_out, tied off in the RTL, are joined to the chains in the layout"

# Chip bumps as power sources, written by make top-bump-sources (flow/rltc_top/bump_sources.tcl)
# VDD and VSS alternate on a 40 um grid on M9; each point lies on one of the two straps of its net under its bump.
[power]
sources.VDD = [["M9", 37.717, 16.330], ["M9", 37.717, 22.330], ["M9", 37.717, 28.330], ["M9", 28.717, 16.330], ["M9", 28.717, 22.330], ["M9", 28.717, 28.330], ["M9", 37.717, 96.330], ["M9", 37.717, 102.330], ["M9", 37.717, 108.330], ["M9", 28.717, 96.330], ["M9", 28.717, 102.330], ["M9", 28.717, 108.330], ["M9", 37.717, 176.330], ["M9", 37.717, 182.330], ["M9", 37.717, 188.330], ["M9", 28.717, 176.330], ["M9", 28.717, 182.330], ["M9", 28.717, 188.330], ["M9", 77.717, 56.330], ["M9", 77.717, 62.330], ["M9", 77.717, 68.330], ["M9", 68.717, 56.330], ["M9", 68.717, 62.330], ["M9", 68.717, 68.330], ["M9", 77.717, 136.330], ["M9", 77.717, 142.330], ["M9", 77.717, 148.330], ["M9", 68.717, 136.330], ["M9", 68.717, 142.330], ["M9", 68.717, 148.330], ["M9", 117.717, 16.330], ["M9", 117.717, 22.330], ["M9", 117.717, 28.330], ["M9", 108.717, 16.330], ["M9", 108.717, 22.330], ["M9", 108.717, 28.330], ["M9", 117.717, 96.330], ["M9", 117.717, 102.330], ["M9", 117.717, 108.330], ["M9", 108.717, 96.330], ["M9", 108.717, 102.330], ["M9", 108.717, 108.330], ["M9", 117.717, 176.330], ["M9", 117.717, 182.330], ["M9", 117.717, 188.330], ["M9", 108.717, 176.330], ["M9", 108.717, 182.330], ["M9", 108.717, 188.330], ["M9", 157.717, 56.330], ["M9", 157.717, 62.330], ["M9", 157.717, 68.330], ["M9", 148.717, 56.330], ["M9", 148.717, 62.330], ["M9", 148.717, 68.330], ["M9", 157.717, 136.330], ["M9", 157.717, 142.330], ["M9", 157.717, 148.330], ["M9", 148.717, 136.330], ["M9", 148.717, 142.330], ["M9", 148.717, 148.330], ["M9", 197.717, 16.330], ["M9", 197.717, 22.330], ["M9", 197.717, 28.330], ["M9", 188.717, 16.330], ["M9", 188.717, 22.330], ["M9", 188.717, 28.330], ["M9", 197.717, 96.330], ["M9", 197.717, 102.330], ["M9", 197.717, 108.330], ["M9", 188.717, 96.330], ["M9", 188.717, 102.330], ["M9", 188.717, 108.330], ["M9", 197.717, 176.330], ["M9", 197.717, 182.330], ["M9", 197.717, 188.330], ["M9", 188.717, 176.330], ["M9", 188.717, 182.330], ["M9", 188.717, 188.330], ["M9", 237.717, 56.330], ["M9", 237.717, 62.330], ["M9", 237.717, 68.330], ["M9", 228.717, 56.330], ["M9", 228.717, 62.330], ["M9", 228.717, 68.330], ["M9", 237.717, 136.330], ["M9", 237.717, 142.330], ["M9", 237.717, 148.330], ["M9", 228.717, 136.330], ["M9", 228.717, 142.330], ["M9", 228.717, 148.330], ["M9", 277.717, 16.330], ["M9", 277.717, 22.330], ["M9", 277.717, 28.330], ["M9", 268.717, 16.330], ["M9", 268.717, 22.330], ["M9", 268.717, 28.330], ["M9", 277.717, 96.330], ["M9", 277.717, 102.330], ["M9", 277.717, 108.330], ["M9", 268.717, 96.330], ["M9", 268.717, 102.330], ["M9", 268.717, 108.330], ["M9", 277.717, 176.330], ["M9", 277.717, 182.330], ["M9", 277.717, 188.330], ["M9", 268.717, 176.330], ["M9", 268.717, 182.330], ["M9", 268.717, 188.330], ["M9", 317.717, 56.330], ["M9", 317.717, 62.330], ["M9", 317.717, 68.330], ["M9", 308.717, 56.330], ["M9", 308.717, 62.330], ["M9", 308.717, 68.330], ["M9", 317.717, 136.330], ["M9", 317.717, 142.330], ["M9", 317.717, 148.330], ["M9", 308.717, 136.330], ["M9", 308.717, 142.330], ["M9", 308.717, 148.330], ["M9", 357.717, 16.330], ["M9", 357.717, 22.330], ["M9", 357.717, 28.330], ["M9", 348.717, 16.330], ["M9", 348.717, 22.330], ["M9", 348.717, 28.330], ["M9", 357.717, 96.330], ["M9", 357.717, 102.330], ["M9", 357.717, 108.330], ["M9", 348.717, 96.330], ["M9", 348.717, 102.330], ["M9", 348.717, 108.330], ["M9", 357.717, 176.330], ["M9", 357.717, 182.330], ["M9", 357.717, 188.330], ["M9", 348.717, 176.330], ["M9", 348.717, 182.330], ["M9", 348.717, 188.330], ["M9", 397.717, 56.330], ["M9", 397.717, 62.330], ["M9", 397.717, 68.330], ["M9", 388.717, 56.330], ["M9", 388.717, 62.330], ["M9", 388.717, 68.330], ["M9", 397.717, 136.330], ["M9", 397.717, 142.330], ["M9", 397.717, 148.330], ["M9", 388.717, 136.330], ["M9", 388.717, 142.330], ["M9", 388.717, 148.330], ["M9", 437.717, 16.330], ["M9", 437.717, 22.330], ["M9", 437.717, 28.330], ["M9", 428.717, 16.330], ["M9", 428.717, 22.330], ["M9", 428.717, 28.330], ["M9", 437.717, 96.330], ["M9", 437.717, 102.330], ["M9", 437.717, 108.330], ["M9", 428.717, 96.330], ["M9", 428.717, 102.330], ["M9", 428.717, 108.330], ["M9", 437.717, 176.330], ["M9", 437.717, 182.330], ["M9", 437.717, 188.330], ["M9", 428.717, 176.330], ["M9", 428.717, 182.330], ["M9", 428.717, 188.330], ["M9", 477.717, 56.330], ["M9", 477.717, 62.330], ["M9", 477.717, 68.330], ["M9", 468.717, 56.330], ["M9", 468.717, 62.330], ["M9", 468.717, 68.330], ["M9", 477.717, 136.330], ["M9", 477.717, 142.330], ["M9", 477.717, 148.330], ["M9", 468.717, 136.330], ["M9", 468.717, 142.330], ["M9", 468.717, 148.330]]
sources.VSS = [["M9", 41.717, 56.330], ["M9", 41.717, 62.330], ["M9", 41.717, 68.330], ["M9", 32.717, 56.330], ["M9", 32.717, 62.330], ["M9", 32.717, 68.330], ["M9", 41.717, 136.330], ["M9", 41.717, 142.330], ["M9", 41.717, 148.330], ["M9", 32.717, 136.330], ["M9", 32.717, 142.330], ["M9", 32.717, 148.330], ["M9", 81.717, 16.330], ["M9", 81.717, 22.330], ["M9", 81.717, 28.330], ["M9", 72.717, 16.330], ["M9", 72.717, 22.330], ["M9", 72.717, 28.330], ["M9", 81.717, 96.330], ["M9", 81.717, 102.330], ["M9", 81.717, 108.330], ["M9", 72.717, 96.330], ["M9", 72.717, 102.330], ["M9", 72.717, 108.330], ["M9", 81.717, 176.330], ["M9", 81.717, 182.330], ["M9", 81.717, 188.330], ["M9", 72.717, 176.330], ["M9", 72.717, 182.330], ["M9", 72.717, 188.330], ["M9", 121.717, 56.330], ["M9", 121.717, 62.330], ["M9", 121.717, 68.330], ["M9", 112.717, 56.330], ["M9", 112.717, 62.330], ["M9", 112.717, 68.330], ["M9", 121.717, 136.330], ["M9", 121.717, 142.330], ["M9", 121.717, 148.330], ["M9", 112.717, 136.330], ["M9", 112.717, 142.330], ["M9", 112.717, 148.330], ["M9", 161.717, 16.330], ["M9", 161.717, 22.330], ["M9", 161.717, 28.330], ["M9", 152.717, 16.330], ["M9", 152.717, 22.330], ["M9", 152.717, 28.330], ["M9", 161.717, 96.330], ["M9", 161.717, 102.330], ["M9", 161.717, 108.330], ["M9", 152.717, 96.330], ["M9", 152.717, 102.330], ["M9", 152.717, 108.330], ["M9", 161.717, 176.330], ["M9", 161.717, 182.330], ["M9", 161.717, 188.330], ["M9", 152.717, 176.330], ["M9", 152.717, 182.330], ["M9", 152.717, 188.330], ["M9", 201.717, 56.330], ["M9", 201.717, 62.330], ["M9", 201.717, 68.330], ["M9", 192.717, 56.330], ["M9", 192.717, 62.330], ["M9", 192.717, 68.330], ["M9", 201.717, 136.330], ["M9", 201.717, 142.330], ["M9", 201.717, 148.330], ["M9", 192.717, 136.330], ["M9", 192.717, 142.330], ["M9", 192.717, 148.330], ["M9", 241.717, 16.330], ["M9", 241.717, 22.330], ["M9", 241.717, 28.330], ["M9", 232.717, 16.330], ["M9", 232.717, 22.330], ["M9", 232.717, 28.330], ["M9", 241.717, 96.330], ["M9", 241.717, 102.330], ["M9", 241.717, 108.330], ["M9", 232.717, 96.330], ["M9", 232.717, 102.330], ["M9", 232.717, 108.330], ["M9", 241.717, 176.330], ["M9", 241.717, 182.330], ["M9", 241.717, 188.330], ["M9", 232.717, 176.330], ["M9", 232.717, 182.330], ["M9", 232.717, 188.330], ["M9", 281.717, 56.330], ["M9", 281.717, 62.330], ["M9", 281.717, 68.330], ["M9", 272.717, 56.330], ["M9", 272.717, 62.330], ["M9", 272.717, 68.330], ["M9", 281.717, 136.330], ["M9", 281.717, 142.330], ["M9", 281.717, 148.330], ["M9", 272.717, 136.330], ["M9", 272.717, 142.330], ["M9", 272.717, 148.330], ["M9", 321.717, 16.330], ["M9", 321.717, 22.330], ["M9", 321.717, 28.330], ["M9", 312.717, 16.330], ["M9", 312.717, 22.330], ["M9", 312.717, 28.330], ["M9", 321.717, 96.330], ["M9", 321.717, 102.330], ["M9", 321.717, 108.330], ["M9", 312.717, 96.330], ["M9", 312.717, 102.330], ["M9", 312.717, 108.330], ["M9", 321.717, 176.330], ["M9", 321.717, 182.330], ["M9", 321.717, 188.330], ["M9", 312.717, 176.330], ["M9", 312.717, 182.330], ["M9", 312.717, 188.330], ["M9", 361.717, 56.330], ["M9", 361.717, 62.330], ["M9", 361.717, 68.330], ["M9", 352.717, 56.330], ["M9", 352.717, 62.330], ["M9", 352.717, 68.330], ["M9", 361.717, 136.330], ["M9", 361.717, 142.330], ["M9", 361.717, 148.330], ["M9", 352.717, 136.330], ["M9", 352.717, 142.330], ["M9", 352.717, 148.330], ["M9", 401.717, 16.330], ["M9", 401.717, 22.330], ["M9", 401.717, 28.330], ["M9", 392.717, 16.330], ["M9", 392.717, 22.330], ["M9", 392.717, 28.330], ["M9", 401.717, 96.330], ["M9", 401.717, 102.330], ["M9", 401.717, 108.330], ["M9", 392.717, 96.330], ["M9", 392.717, 102.330], ["M9", 392.717, 108.330], ["M9", 401.717, 176.330], ["M9", 401.717, 182.330], ["M9", 401.717, 188.330], ["M9", 392.717, 176.330], ["M9", 392.717, 182.330], ["M9", 392.717, 188.330], ["M9", 441.717, 56.330], ["M9", 441.717, 62.330], ["M9", 441.717, 68.330], ["M9", 432.717, 56.330], ["M9", 432.717, 62.330], ["M9", 432.717, 68.330], ["M9", 441.717, 136.330], ["M9", 441.717, 142.330], ["M9", 441.717, 148.330], ["M9", 432.717, 136.330], ["M9", 432.717, 142.330], ["M9", 432.717, 148.330], ["M9", 481.717, 16.330], ["M9", 481.717, 22.330], ["M9", 481.717, 28.330], ["M9", 472.717, 16.330], ["M9", 472.717, 22.330], ["M9", 472.717, 28.330], ["M9", 481.717, 96.330], ["M9", 481.717, 102.330], ["M9", 481.717, 108.330], ["M9", 472.717, 96.330], ["M9", 472.717, 102.330], ["M9", 472.717, 108.330], ["M9", 481.717, 176.330], ["M9", 481.717, 182.330], ["M9", 481.717, 188.330], ["M9", 472.717, 176.330], ["M9", 472.717, 182.330], ["M9", 472.717, 188.330]]

# Power on the workload, release 2.0
[[goal]]
figure = "power_mw"
max = 145.0
