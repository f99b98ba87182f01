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

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_top_regs.core_request*", "u_top_regs.core_acknowledge*", "u_top_regs.core_tag*", "u_top_regs.clear_busy*"]
reason = "register block request and acknowledge towards the core domain, with their tags, and the checkers' clear status"

[[crossing]]
scheme = "qualified"
from = ["u_top_regs.core_write*", "u_top_regs.core_address*", "u_top_regs.core_wdata*", "u_top_regs.core_rdata*"]
reason = "register block address, write data and read data, held from request to acknowledge"

[[crossing]]
scheme = "reset"
from = ["prt_rst_n0", "prt_rst_n1", "prt_rst_n2", "prt_rst_n3", "core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each domain's reset pin, through its reset synchronizers here and in the partitions"

[[crossing]]
scheme = "reset"
from = ["prt_rst_n0", "prt_rst_n1", "prt_rst_n2", "prt_rst_n3", "core_rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "each domain's reset pin, through its reset synchronizers; the synchronizers shift like every other register"

[[crossing]]
scheme = "static"
from = ["pcs*", "evt_ready"]
modes = ["shift"]
reason = "the PCS clocks and core_clk are stopped in shift mode, so these inputs do not change"

[[crossing]]
scheme = "other"
from = ["reg_req", "reg_write", "reg_addr", "reg_wdata"]
modes = ["shift"]
reason = "in shift these inputs reach only D pins of scan flops, and scan_en selects SI at every one, so nothing captures them"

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
reason = "scan flops replace the flops after synthesis; scan_in and scan_out are tied off in the RTL and joined to the chains in the layout"

# Chip bumps as power sources, written by make top-bump-sources (flow/rltc_top/bump_sources.tcl)
# VDD and VSS alternate on a 40 um grid on M9; each point lies on the strap beside its bump.
[power]
sources.VDD = [["M9", 29.457, 22.945], ["M9", 29.457, 28.945], ["M9", 29.457, 34.945], ["M9", 29.457, 102.945], ["M9", 29.457, 108.945], ["M9", 29.457, 114.945], ["M9", 29.457, 182.945], ["M9", 29.457, 188.945], ["M9", 29.457, 194.945], ["M9", 69.457, 62.945], ["M9", 69.457, 68.945], ["M9", 69.457, 74.945], ["M9", 69.457, 142.945], ["M9", 69.457, 148.945], ["M9", 69.457, 154.945], ["M9", 109.457, 22.945], ["M9", 109.457, 28.945], ["M9", 109.457, 34.945], ["M9", 109.457, 102.945], ["M9", 109.457, 108.945], ["M9", 109.457, 114.945], ["M9", 109.457, 182.945], ["M9", 109.457, 188.945], ["M9", 109.457, 194.945], ["M9", 149.457, 62.945], ["M9", 149.457, 68.945], ["M9", 149.457, 74.945], ["M9", 149.457, 142.945], ["M9", 149.457, 148.945], ["M9", 149.457, 154.945], ["M9", 189.457, 22.945], ["M9", 189.457, 28.945], ["M9", 189.457, 34.945], ["M9", 189.457, 102.945], ["M9", 189.457, 108.945], ["M9", 189.457, 114.945], ["M9", 189.457, 182.945], ["M9", 189.457, 188.945], ["M9", 189.457, 194.945], ["M9", 229.457, 62.945], ["M9", 229.457, 68.945], ["M9", 229.457, 74.945], ["M9", 229.457, 142.945], ["M9", 229.457, 148.945], ["M9", 229.457, 154.945], ["M9", 269.457, 22.945], ["M9", 269.457, 28.945], ["M9", 269.457, 34.945], ["M9", 269.457, 102.945], ["M9", 269.457, 108.945], ["M9", 269.457, 114.945], ["M9", 269.457, 182.945], ["M9", 269.457, 188.945], ["M9", 269.457, 194.945], ["M9", 309.457, 62.945], ["M9", 309.457, 68.945], ["M9", 309.457, 74.945], ["M9", 309.457, 142.945], ["M9", 309.457, 148.945], ["M9", 309.457, 154.945], ["M9", 349.457, 22.945], ["M9", 349.457, 28.945], ["M9", 349.457, 34.945], ["M9", 349.457, 102.945], ["M9", 349.457, 108.945], ["M9", 349.457, 114.945], ["M9", 349.457, 182.945], ["M9", 349.457, 188.945], ["M9", 349.457, 194.945], ["M9", 389.457, 62.945], ["M9", 389.457, 68.945], ["M9", 389.457, 74.945], ["M9", 389.457, 142.945], ["M9", 389.457, 148.945], ["M9", 389.457, 154.945], ["M9", 429.457, 22.945], ["M9", 429.457, 28.945], ["M9", 429.457, 34.945], ["M9", 429.457, 102.945], ["M9", 429.457, 108.945], ["M9", 429.457, 114.945], ["M9", 429.457, 182.945], ["M9", 429.457, 188.945], ["M9", 429.457, 194.945], ["M9", 469.457, 62.945], ["M9", 469.457, 68.945], ["M9", 469.457, 74.945], ["M9", 469.457, 142.945], ["M9", 469.457, 148.945], ["M9", 469.457, 154.945], ["M9", 509.457, 22.945], ["M9", 509.457, 28.945], ["M9", 509.457, 34.945], ["M9", 509.457, 102.945], ["M9", 509.457, 108.945], ["M9", 509.457, 114.945], ["M9", 509.457, 182.945], ["M9", 509.457, 188.945], ["M9", 509.457, 194.945]]
sources.VSS = [["M9", 35.457, 62.945], ["M9", 35.457, 68.945], ["M9", 35.457, 74.945], ["M9", 35.457, 142.945], ["M9", 35.457, 148.945], ["M9", 35.457, 154.945], ["M9", 75.457, 22.945], ["M9", 75.457, 28.945], ["M9", 75.457, 34.945], ["M9", 75.457, 102.945], ["M9", 75.457, 108.945], ["M9", 75.457, 114.945], ["M9", 75.457, 182.945], ["M9", 75.457, 188.945], ["M9", 75.457, 194.945], ["M9", 115.457, 62.945], ["M9", 115.457, 68.945], ["M9", 115.457, 74.945], ["M9", 115.457, 142.945], ["M9", 115.457, 148.945], ["M9", 115.457, 154.945], ["M9", 155.457, 22.945], ["M9", 155.457, 28.945], ["M9", 155.457, 34.945], ["M9", 155.457, 102.945], ["M9", 155.457, 108.945], ["M9", 155.457, 114.945], ["M9", 155.457, 182.945], ["M9", 155.457, 188.945], ["M9", 155.457, 194.945], ["M9", 195.457, 62.945], ["M9", 195.457, 68.945], ["M9", 195.457, 74.945], ["M9", 195.457, 142.945], ["M9", 195.457, 148.945], ["M9", 195.457, 154.945], ["M9", 235.457, 22.945], ["M9", 235.457, 28.945], ["M9", 235.457, 34.945], ["M9", 235.457, 102.945], ["M9", 235.457, 108.945], ["M9", 235.457, 114.945], ["M9", 235.457, 182.945], ["M9", 235.457, 188.945], ["M9", 235.457, 194.945], ["M9", 275.457, 62.945], ["M9", 275.457, 68.945], ["M9", 275.457, 74.945], ["M9", 275.457, 142.945], ["M9", 275.457, 148.945], ["M9", 275.457, 154.945], ["M9", 315.457, 22.945], ["M9", 315.457, 28.945], ["M9", 315.457, 34.945], ["M9", 315.457, 102.945], ["M9", 315.457, 108.945], ["M9", 315.457, 114.945], ["M9", 315.457, 182.945], ["M9", 315.457, 188.945], ["M9", 315.457, 194.945], ["M9", 355.457, 62.945], ["M9", 355.457, 68.945], ["M9", 355.457, 74.945], ["M9", 355.457, 142.945], ["M9", 355.457, 148.945], ["M9", 355.457, 154.945], ["M9", 395.457, 22.945], ["M9", 395.457, 28.945], ["M9", 395.457, 34.945], ["M9", 395.457, 102.945], ["M9", 395.457, 108.945], ["M9", 395.457, 114.945], ["M9", 395.457, 182.945], ["M9", 395.457, 188.945], ["M9", 395.457, 194.945], ["M9", 435.457, 62.945], ["M9", 435.457, 68.945], ["M9", 435.457, 74.945], ["M9", 435.457, 142.945], ["M9", 435.457, 148.945], ["M9", 435.457, 154.945], ["M9", 475.457, 22.945], ["M9", 475.457, 28.945], ["M9", 475.457, 34.945], ["M9", 475.457, 102.945], ["M9", 475.457, 108.945], ["M9", 475.457, 114.945], ["M9", 475.457, 182.945], ["M9", 475.457, 188.945], ["M9", 475.457, 194.945], ["M9", 515.457, 62.945], ["M9", 515.457, 68.945], ["M9", 515.457, 74.945], ["M9", 515.457, 142.945], ["M9", 515.457, 148.945], ["M9", 515.457, 154.945]]
