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
sources.VDD = [["M9", 34.457, 22.945], ["M9", 34.457, 28.945], ["M9", 34.457, 34.945], ["M9", 25.457, 22.945], ["M9", 25.457, 28.945], ["M9", 25.457, 34.945], ["M9", 34.457, 102.945], ["M9", 34.457, 108.945], ["M9", 34.457, 114.945], ["M9", 25.457, 102.945], ["M9", 25.457, 108.945], ["M9", 25.457, 114.945], ["M9", 34.457, 182.945], ["M9", 34.457, 188.945], ["M9", 34.457, 194.945], ["M9", 25.457, 182.945], ["M9", 25.457, 188.945], ["M9", 25.457, 194.945], ["M9", 74.457, 62.945], ["M9", 74.457, 68.945], ["M9", 74.457, 74.945], ["M9", 65.457, 62.945], ["M9", 65.457, 68.945], ["M9", 65.457, 74.945], ["M9", 74.457, 142.945], ["M9", 74.457, 148.945], ["M9", 74.457, 154.945], ["M9", 65.457, 142.945], ["M9", 65.457, 148.945], ["M9", 65.457, 154.945], ["M9", 114.457, 22.945], ["M9", 114.457, 28.945], ["M9", 114.457, 34.945], ["M9", 105.457, 22.945], ["M9", 105.457, 28.945], ["M9", 105.457, 34.945], ["M9", 114.457, 102.945], ["M9", 114.457, 108.945], ["M9", 114.457, 114.945], ["M9", 105.457, 102.945], ["M9", 105.457, 108.945], ["M9", 105.457, 114.945], ["M9", 114.457, 182.945], ["M9", 114.457, 188.945], ["M9", 114.457, 194.945], ["M9", 105.457, 182.945], ["M9", 105.457, 188.945], ["M9", 105.457, 194.945], ["M9", 154.457, 62.945], ["M9", 154.457, 68.945], ["M9", 154.457, 74.945], ["M9", 145.457, 62.945], ["M9", 145.457, 68.945], ["M9", 145.457, 74.945], ["M9", 154.457, 142.945], ["M9", 154.457, 148.945], ["M9", 154.457, 154.945], ["M9", 145.457, 142.945], ["M9", 145.457, 148.945], ["M9", 145.457, 154.945], ["M9", 194.457, 22.945], ["M9", 194.457, 28.945], ["M9", 194.457, 34.945], ["M9", 185.457, 22.945], ["M9", 185.457, 28.945], ["M9", 185.457, 34.945], ["M9", 194.457, 102.945], ["M9", 194.457, 108.945], ["M9", 194.457, 114.945], ["M9", 185.457, 102.945], ["M9", 185.457, 108.945], ["M9", 185.457, 114.945], ["M9", 194.457, 182.945], ["M9", 194.457, 188.945], ["M9", 194.457, 194.945], ["M9", 185.457, 182.945], ["M9", 185.457, 188.945], ["M9", 185.457, 194.945], ["M9", 234.457, 62.945], ["M9", 234.457, 68.945], ["M9", 234.457, 74.945], ["M9", 225.457, 62.945], ["M9", 225.457, 68.945], ["M9", 225.457, 74.945], ["M9", 234.457, 142.945], ["M9", 234.457, 148.945], ["M9", 234.457, 154.945], ["M9", 225.457, 142.945], ["M9", 225.457, 148.945], ["M9", 225.457, 154.945], ["M9", 274.457, 22.945], ["M9", 274.457, 28.945], ["M9", 274.457, 34.945], ["M9", 265.457, 22.945], ["M9", 265.457, 28.945], ["M9", 265.457, 34.945], ["M9", 274.457, 102.945], ["M9", 274.457, 108.945], ["M9", 274.457, 114.945], ["M9", 265.457, 102.945], ["M9", 265.457, 108.945], ["M9", 265.457, 114.945], ["M9", 274.457, 182.945], ["M9", 274.457, 188.945], ["M9", 274.457, 194.945], ["M9", 265.457, 182.945], ["M9", 265.457, 188.945], ["M9", 265.457, 194.945], ["M9", 314.457, 62.945], ["M9", 314.457, 68.945], ["M9", 314.457, 74.945], ["M9", 305.457, 62.945], ["M9", 305.457, 68.945], ["M9", 305.457, 74.945], ["M9", 314.457, 142.945], ["M9", 314.457, 148.945], ["M9", 314.457, 154.945], ["M9", 305.457, 142.945], ["M9", 305.457, 148.945], ["M9", 305.457, 154.945], ["M9", 354.457, 22.945], ["M9", 354.457, 28.945], ["M9", 354.457, 34.945], ["M9", 345.457, 22.945], ["M9", 345.457, 28.945], ["M9", 345.457, 34.945], ["M9", 354.457, 102.945], ["M9", 354.457, 108.945], ["M9", 354.457, 114.945], ["M9", 345.457, 102.945], ["M9", 345.457, 108.945], ["M9", 345.457, 114.945], ["M9", 354.457, 182.945], ["M9", 354.457, 188.945], ["M9", 354.457, 194.945], ["M9", 345.457, 182.945], ["M9", 345.457, 188.945], ["M9", 345.457, 194.945], ["M9", 394.457, 62.945], ["M9", 394.457, 68.945], ["M9", 394.457, 74.945], ["M9", 385.457, 62.945], ["M9", 385.457, 68.945], ["M9", 385.457, 74.945], ["M9", 394.457, 142.945], ["M9", 394.457, 148.945], ["M9", 394.457, 154.945], ["M9", 385.457, 142.945], ["M9", 385.457, 148.945], ["M9", 385.457, 154.945], ["M9", 434.457, 22.945], ["M9", 434.457, 28.945], ["M9", 434.457, 34.945], ["M9", 425.457, 22.945], ["M9", 425.457, 28.945], ["M9", 425.457, 34.945], ["M9", 434.457, 102.945], ["M9", 434.457, 108.945], ["M9", 434.457, 114.945], ["M9", 425.457, 102.945], ["M9", 425.457, 108.945], ["M9", 425.457, 114.945], ["M9", 434.457, 182.945], ["M9", 434.457, 188.945], ["M9", 434.457, 194.945], ["M9", 425.457, 182.945], ["M9", 425.457, 188.945], ["M9", 425.457, 194.945], ["M9", 474.457, 62.945], ["M9", 474.457, 68.945], ["M9", 474.457, 74.945], ["M9", 465.457, 62.945], ["M9", 465.457, 68.945], ["M9", 465.457, 74.945], ["M9", 474.457, 142.945], ["M9", 474.457, 148.945], ["M9", 474.457, 154.945], ["M9", 465.457, 142.945], ["M9", 465.457, 148.945], ["M9", 465.457, 154.945], ["M9", 514.457, 22.945], ["M9", 514.457, 28.945], ["M9", 514.457, 34.945], ["M9", 505.457, 22.945], ["M9", 505.457, 28.945], ["M9", 505.457, 34.945], ["M9", 514.457, 102.945], ["M9", 514.457, 108.945], ["M9", 514.457, 114.945], ["M9", 505.457, 102.945], ["M9", 505.457, 108.945], ["M9", 505.457, 114.945], ["M9", 514.457, 182.945], ["M9", 514.457, 188.945], ["M9", 514.457, 194.945], ["M9", 505.457, 182.945], ["M9", 505.457, 188.945], ["M9", 505.457, 194.945]]
sources.VSS = [["M9", 38.457, 62.945], ["M9", 38.457, 68.945], ["M9", 38.457, 74.945], ["M9", 29.457, 62.945], ["M9", 29.457, 68.945], ["M9", 29.457, 74.945], ["M9", 38.457, 142.945], ["M9", 38.457, 148.945], ["M9", 38.457, 154.945], ["M9", 29.457, 142.945], ["M9", 29.457, 148.945], ["M9", 29.457, 154.945], ["M9", 78.457, 22.945], ["M9", 78.457, 28.945], ["M9", 78.457, 34.945], ["M9", 69.457, 22.945], ["M9", 69.457, 28.945], ["M9", 69.457, 34.945], ["M9", 78.457, 102.945], ["M9", 78.457, 108.945], ["M9", 78.457, 114.945], ["M9", 69.457, 102.945], ["M9", 69.457, 108.945], ["M9", 69.457, 114.945], ["M9", 78.457, 182.945], ["M9", 78.457, 188.945], ["M9", 78.457, 194.945], ["M9", 69.457, 182.945], ["M9", 69.457, 188.945], ["M9", 69.457, 194.945], ["M9", 118.457, 62.945], ["M9", 118.457, 68.945], ["M9", 118.457, 74.945], ["M9", 109.457, 62.945], ["M9", 109.457, 68.945], ["M9", 109.457, 74.945], ["M9", 118.457, 142.945], ["M9", 118.457, 148.945], ["M9", 118.457, 154.945], ["M9", 109.457, 142.945], ["M9", 109.457, 148.945], ["M9", 109.457, 154.945], ["M9", 158.457, 22.945], ["M9", 158.457, 28.945], ["M9", 158.457, 34.945], ["M9", 149.457, 22.945], ["M9", 149.457, 28.945], ["M9", 149.457, 34.945], ["M9", 158.457, 102.945], ["M9", 158.457, 108.945], ["M9", 158.457, 114.945], ["M9", 149.457, 102.945], ["M9", 149.457, 108.945], ["M9", 149.457, 114.945], ["M9", 158.457, 182.945], ["M9", 158.457, 188.945], ["M9", 158.457, 194.945], ["M9", 149.457, 182.945], ["M9", 149.457, 188.945], ["M9", 149.457, 194.945], ["M9", 198.457, 62.945], ["M9", 198.457, 68.945], ["M9", 198.457, 74.945], ["M9", 189.457, 62.945], ["M9", 189.457, 68.945], ["M9", 189.457, 74.945], ["M9", 198.457, 142.945], ["M9", 198.457, 148.945], ["M9", 198.457, 154.945], ["M9", 189.457, 142.945], ["M9", 189.457, 148.945], ["M9", 189.457, 154.945], ["M9", 238.457, 22.945], ["M9", 238.457, 28.945], ["M9", 238.457, 34.945], ["M9", 229.457, 22.945], ["M9", 229.457, 28.945], ["M9", 229.457, 34.945], ["M9", 238.457, 102.945], ["M9", 238.457, 108.945], ["M9", 238.457, 114.945], ["M9", 229.457, 102.945], ["M9", 229.457, 108.945], ["M9", 229.457, 114.945], ["M9", 238.457, 182.945], ["M9", 238.457, 188.945], ["M9", 238.457, 194.945], ["M9", 229.457, 182.945], ["M9", 229.457, 188.945], ["M9", 229.457, 194.945], ["M9", 278.457, 62.945], ["M9", 278.457, 68.945], ["M9", 278.457, 74.945], ["M9", 269.457, 62.945], ["M9", 269.457, 68.945], ["M9", 269.457, 74.945], ["M9", 278.457, 142.945], ["M9", 278.457, 148.945], ["M9", 278.457, 154.945], ["M9", 269.457, 142.945], ["M9", 269.457, 148.945], ["M9", 269.457, 154.945], ["M9", 318.457, 22.945], ["M9", 318.457, 28.945], ["M9", 318.457, 34.945], ["M9", 309.457, 22.945], ["M9", 309.457, 28.945], ["M9", 309.457, 34.945], ["M9", 318.457, 102.945], ["M9", 318.457, 108.945], ["M9", 318.457, 114.945], ["M9", 309.457, 102.945], ["M9", 309.457, 108.945], ["M9", 309.457, 114.945], ["M9", 318.457, 182.945], ["M9", 318.457, 188.945], ["M9", 318.457, 194.945], ["M9", 309.457, 182.945], ["M9", 309.457, 188.945], ["M9", 309.457, 194.945], ["M9", 358.457, 62.945], ["M9", 358.457, 68.945], ["M9", 358.457, 74.945], ["M9", 349.457, 62.945], ["M9", 349.457, 68.945], ["M9", 349.457, 74.945], ["M9", 358.457, 142.945], ["M9", 358.457, 148.945], ["M9", 358.457, 154.945], ["M9", 349.457, 142.945], ["M9", 349.457, 148.945], ["M9", 349.457, 154.945], ["M9", 398.457, 22.945], ["M9", 398.457, 28.945], ["M9", 398.457, 34.945], ["M9", 389.457, 22.945], ["M9", 389.457, 28.945], ["M9", 389.457, 34.945], ["M9", 398.457, 102.945], ["M9", 398.457, 108.945], ["M9", 398.457, 114.945], ["M9", 389.457, 102.945], ["M9", 389.457, 108.945], ["M9", 389.457, 114.945], ["M9", 398.457, 182.945], ["M9", 398.457, 188.945], ["M9", 398.457, 194.945], ["M9", 389.457, 182.945], ["M9", 389.457, 188.945], ["M9", 389.457, 194.945], ["M9", 438.457, 62.945], ["M9", 438.457, 68.945], ["M9", 438.457, 74.945], ["M9", 429.457, 62.945], ["M9", 429.457, 68.945], ["M9", 429.457, 74.945], ["M9", 438.457, 142.945], ["M9", 438.457, 148.945], ["M9", 438.457, 154.945], ["M9", 429.457, 142.945], ["M9", 429.457, 148.945], ["M9", 429.457, 154.945], ["M9", 478.457, 22.945], ["M9", 478.457, 28.945], ["M9", 478.457, 34.945], ["M9", 469.457, 22.945], ["M9", 469.457, 28.945], ["M9", 469.457, 34.945], ["M9", 478.457, 102.945], ["M9", 478.457, 108.945], ["M9", 478.457, 114.945], ["M9", 469.457, 102.945], ["M9", 469.457, 108.945], ["M9", 469.457, 114.945], ["M9", 478.457, 182.945], ["M9", 478.457, 188.945], ["M9", 478.457, 194.945], ["M9", 469.457, 182.945], ["M9", 469.457, 188.945], ["M9", 469.457, 194.945], ["M9", 518.457, 62.945], ["M9", 518.457, 68.945], ["M9", 518.457, 74.945], ["M9", 509.457, 62.945], ["M9", 509.457, 68.945], ["M9", 509.457, 74.945], ["M9", 518.457, 142.945], ["M9", 518.457, 148.945], ["M9", 518.457, 154.945], ["M9", 509.457, 142.945], ["M9", 509.457, 148.945], ["M9", 509.457, 154.945]]
