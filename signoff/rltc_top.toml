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
from = ["pcs*", "evt_ready"]
modes = ["shift"]
reason = "the PCS clocks and core_clk are stopped in shift mode, so these inputs do not change"

[[crossing]]
scheme = "static"
from = ["scan_en"]
modes = ["func"]
reason = "held at 0 in functional operation and changed only between shift and capture"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after synthesis, and scan_in and scan_out, tied off in the RTL, are joined to the chains in the layout"

# Chip bumps as power sources, written by make top-bump-sources (flow/rltc_top/bump_sources.tcl)
# VDD and VSS alternate on a 40 um grid on M9; each point lies on the strap beside its bump.
[power]
sources.VDD = [["M9", 29.457, 22.945], ["M9", 29.457, 28.945], ["M9", 29.457, 34.945], ["M9", 29.457, 102.945], ["M9", 29.457, 108.945], ["M9", 29.457, 114.945], ["M9", 29.457, 182.945], ["M9", 29.457, 188.945], ["M9", 29.457, 194.945], ["M9", 69.457, 62.945], ["M9", 69.457, 68.945], ["M9", 69.457, 74.945], ["M9", 69.457, 142.945], ["M9", 69.457, 148.945], ["M9", 69.457, 154.945], ["M9", 109.457, 22.945], ["M9", 109.457, 28.945], ["M9", 109.457, 34.945], ["M9", 109.457, 102.945], ["M9", 109.457, 108.945], ["M9", 109.457, 114.945], ["M9", 109.457, 182.945], ["M9", 109.457, 188.945], ["M9", 109.457, 194.945], ["M9", 149.457, 62.945], ["M9", 149.457, 68.945], ["M9", 149.457, 74.945], ["M9", 149.457, 142.945], ["M9", 149.457, 148.945], ["M9", 149.457, 154.945], ["M9", 189.457, 22.945], ["M9", 189.457, 28.945], ["M9", 189.457, 34.945], ["M9", 189.457, 102.945], ["M9", 189.457, 108.945], ["M9", 189.457, 114.945], ["M9", 189.457, 182.945], ["M9", 189.457, 188.945], ["M9", 189.457, 194.945], ["M9", 229.457, 62.945], ["M9", 229.457, 68.945], ["M9", 229.457, 74.945], ["M9", 229.457, 142.945], ["M9", 229.457, 148.945], ["M9", 229.457, 154.945], ["M9", 269.457, 22.945], ["M9", 269.457, 28.945], ["M9", 269.457, 34.945], ["M9", 269.457, 102.945], ["M9", 269.457, 108.945], ["M9", 269.457, 114.945], ["M9", 269.457, 182.945], ["M9", 269.457, 188.945], ["M9", 269.457, 194.945], ["M9", 309.457, 62.945], ["M9", 309.457, 68.945], ["M9", 309.457, 74.945], ["M9", 309.457, 142.945], ["M9", 309.457, 148.945], ["M9", 309.457, 154.945], ["M9", 349.457, 22.945], ["M9", 349.457, 28.945], ["M9", 349.457, 34.945], ["M9", 349.457, 102.945], ["M9", 349.457, 108.945], ["M9", 349.457, 114.945], ["M9", 349.457, 182.945], ["M9", 349.457, 188.945], ["M9", 349.457, 194.945], ["M9", 389.457, 62.945], ["M9", 389.457, 68.945], ["M9", 389.457, 74.945], ["M9", 389.457, 142.945], ["M9", 389.457, 148.945], ["M9", 389.457, 154.945], ["M9", 429.457, 22.945], ["M9", 429.457, 28.945], ["M9", 429.457, 34.945], ["M9", 429.457, 102.945], ["M9", 429.457, 108.945], ["M9", 429.457, 114.945], ["M9", 429.457, 182.945], ["M9", 429.457, 188.945], ["M9", 429.457, 194.945], ["M9", 469.457, 62.945], ["M9", 469.457, 68.945], ["M9", 469.457, 74.945], ["M9", 469.457, 142.945], ["M9", 469.457, 148.945], ["M9", 469.457, 154.945], ["M9", 509.457, 22.945], ["M9", 509.457, 28.945], ["M9", 509.457, 34.945], ["M9", 509.457, 102.945], ["M9", 509.457, 108.945], ["M9", 509.457, 114.945], ["M9", 509.457, 182.945], ["M9", 509.457, 188.945], ["M9", 509.457, 194.945]]
sources.VSS = [["M9", 35.457, 62.945], ["M9", 35.457, 68.945], ["M9", 35.457, 74.945], ["M9", 35.457, 142.945], ["M9", 35.457, 148.945], ["M9", 35.457, 154.945], ["M9", 75.457, 22.945], ["M9", 75.457, 28.945], ["M9", 75.457, 34.945], ["M9", 75.457, 102.945], ["M9", 75.457, 108.945], ["M9", 75.457, 114.945], ["M9", 75.457, 182.945], ["M9", 75.457, 188.945], ["M9", 75.457, 194.945], ["M9", 115.457, 62.945], ["M9", 115.457, 68.945], ["M9", 115.457, 74.945], ["M9", 115.457, 142.945], ["M9", 115.457, 148.945], ["M9", 115.457, 154.945], ["M9", 155.457, 22.945], ["M9", 155.457, 28.945], ["M9", 155.457, 34.945], ["M9", 155.457, 102.945], ["M9", 155.457, 108.945], ["M9", 155.457, 114.945], ["M9", 155.457, 182.945], ["M9", 155.457, 188.945], ["M9", 155.457, 194.945], ["M9", 195.457, 62.945], ["M9", 195.457, 68.945], ["M9", 195.457, 74.945], ["M9", 195.457, 142.945], ["M9", 195.457, 148.945], ["M9", 195.457, 154.945], ["M9", 235.457, 22.945], ["M9", 235.457, 28.945], ["M9", 235.457, 34.945], ["M9", 235.457, 102.945], ["M9", 235.457, 108.945], ["M9", 235.457, 114.945], ["M9", 235.457, 182.945], ["M9", 235.457, 188.945], ["M9", 235.457, 194.945], ["M9", 275.457, 62.945], ["M9", 275.457, 68.945], ["M9", 275.457, 74.945], ["M9", 275.457, 142.945], ["M9", 275.457, 148.945], ["M9", 275.457, 154.945], ["M9", 315.457, 22.945], ["M9", 315.457, 28.945], ["M9", 315.457, 34.945], ["M9", 315.457, 102.945], ["M9", 315.457, 108.945], ["M9", 315.457, 114.945], ["M9", 315.457, 182.945], ["M9", 315.457, 188.945], ["M9", 315.457, 194.945], ["M9", 355.457, 62.945], ["M9", 355.457, 68.945], ["M9", 355.457, 74.945], ["M9", 355.457, 142.945], ["M9", 355.457, 148.945], ["M9", 355.457, 154.945], ["M9", 395.457, 22.945], ["M9", 395.457, 28.945], ["M9", 395.457, 34.945], ["M9", 395.457, 102.945], ["M9", 395.457, 108.945], ["M9", 395.457, 114.945], ["M9", 395.457, 182.945], ["M9", 395.457, 188.945], ["M9", 395.457, 194.945], ["M9", 435.457, 62.945], ["M9", 435.457, 68.945], ["M9", 435.457, 74.945], ["M9", 435.457, 142.945], ["M9", 435.457, 148.945], ["M9", 435.457, 154.945], ["M9", 475.457, 22.945], ["M9", 475.457, 28.945], ["M9", 475.457, 34.945], ["M9", 475.457, 102.945], ["M9", 475.457, 108.945], ["M9", 475.457, 114.945], ["M9", 475.457, 182.945], ["M9", 475.457, 188.945], ["M9", 475.457, 194.945], ["M9", 515.457, 62.945], ["M9", 515.457, 68.945], ["M9", 515.457, 74.945], ["M9", 515.457, 142.945], ["M9", 515.457, 148.945], ["M9", 515.457, 154.945]]
