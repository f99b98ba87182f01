# Rosendale-LTC

Rosendale-LTC is the InfiniBand link and transport checker of a protocol analyzer
ASIC, built in ASAP7. It checks one pair of 4x HDR links in both directions. Four
port partitions (`rltc_port`, one for each link direction, at 1.0625 GHz) delineate
packets, check the ICRC and VCRC, keep the link credits, run header match filters
and error counters, and write a 64-bit summary of each data packet into a
two-clock crossing buffer. The top (`rltc_top`, at 1.0 GHz) captures every PCS
input in a register band under its partition, checks transport sequencing in a
queue-pair table of sixteen `fakeram_256x64` banks keyed by destination QP, and
runs an eight-state trigger sequencer whose 128-bit event records leave on the
north edge.

![Routed top, run F2](runs/rltc_top.png)

The picture is the routed top of run F2 (`make top-picture-routed`, without
the supply mesh): the four partitions (blue) in a row above the capture band
(purple) at the south edge, the macro row of sixteen banks (red) with the
process-monitor keep-out (orange) and its end slots (grey), and the top's own
logic (grey-blue) with its clock buffers (green) around the banks and in the
north band.

## Status of release 1.0

@@STATUS@@

| Target (specification) | Goal | Measured | Run |
|---|---|---|---|
| Partition throughput, `words_per_cycle` | at least 1.0 | 1.0 | F2 (partition release run, sign-off bench) |
| Top throughput, `qp_updates_per_cycle` | at least 2.0 | @@QPU@@ | @@QPU_RUN@@ |
| Setup at SS with 5% OCV, partition | no negative slack | +5.0 ps (func SS), +102.2 ps (TT), +146.6 ps (FF) | F1 (partition release run); the same in F2's |
| Hold at SS, TT and FF, partition | no negative slack | +10.6 / +9.7 / +8.0 ps (func), +38.5 / +20.7 / +8.6 ps (shift) | F1 (partition release run) |
| Setup at SS, TT and FF, top | no negative slack | @@TOP_SETUP@@ | F2 (top sign-off run) |
| Hold at SS, TT and FF, top | no negative slack | @@TOP_HOLD@@ | F2 (top sign-off run) |
| Flat timing across the hierarchy | no negative slack | @@FLAT@@ | F2 (`make flat-timing`) |
| Skew per partition domain | at most 80 ps | prt_clk 23.2 ps, core_clk 12.1 ps, reg_clk 8.2 ps (SS) | F1 (flow's clock tree report) |
| core_clk skew through the hierarchy, with the banks | at most 100 ps at SS and FF | @@HSKEW@@ | F2 (`make top-clock-tree`) |
| core_clk insertion, pin to deepest sink | at most 595 ps | @@INS@@ | F2 (`make top-clock-tree`) |
| Port clock insertion from the die pin; capture lag at FF | at most 350 ps; 0 to 40 ps after the partition | @@PRTINS@@ | F2 (`make top-clock-tree`) |
| Bank lead and bank hold at FF | every bank ahead, hold met without buffers | @@BANK@@ | F2 (`make top-clock-tree`) |
| Clock-pin slew at TT | at most 60 ps | partition 22.4 ps; top @@TOPSLEW@@ | F1 (partition release run); F2 (top sign-off run, `make top-clock-tree`) |
| Hold buffers | under 8% (partition), 10% (top), every mode and corner | partition 728, 0.90% in every mode and corner; top @@HOLDBUF@@ | F1 (`make port-hold-buffers`); F2 (`make top-hold-buffers`) |
| SLVT share of instances | at most 28% | partition 7.9%; top @@SLVT@@ | F1, F2 (flow's final reports) |
| Partition utilization | 50% routed | 49.7%, in the band of 49 to 55% that the cell report holds it to | B6; F1 is the same layout |
| Die area goals | at most 13,050 um² (partition), 105,200 um² (top) | 12,974 um² (119.826 x 108.270 um); top 104,670 um² (511.434 x 204.660 um) | F2 (sign-off runs of both levels) |
| Top channels | at most 12 um | 11.800 um widest gap in the macro row, 10.014 um below it | F2 (`make top-floorplan-check`) |
| Routing layers | M1-M6 partition, M1-M7 top | partition and top as required (the sign-off command's routing checks) | F1, F2 |
| Static IR drop | 2% per rail, shared as 0.5% partition and 1.5% top | partition 0.38% (VSS), 0.36% (VDD); top @@IR@@ | F1; F2 (top sign-off run) |
| DRC and LVS | no marker | partition passed both; top @@DRC@@ | F1; F2 (top sign-off run) |
| Scan shift through every chain | no wrong bit | 8 chains of 803 to 804 flops in the partition; @@SCAN@@ | F1 (`make port-scan-shift`); F2 (`make top-scan-shift`) |
| Four-state simulation after reset | no unknown control output | RTL of both levels and the partition's routed netlist passed; top's routed netlist @@FOUR@@ | F1 (`make four-state`, `make port-four-state`); F2 (`make top-four-state`) |
| Coverage | 90% lines and branches | partition 99.8% and 98.8%, top 98.0% and 95.6% | CI at `aef8512` |
| Mutants | 85% of all, 70% of control | partition 28 of 30 and 19 of 20, top 29 of 30 and 19 of 20 | CI at `aef8512` |

Planned sizes against measured ones:

| Level | Planned instances | Measured | Run |
|---|---|---|---|
| `rltc_port` | 26,000 | 37,906 synthesized cells; 38,957 placed instances after scan stitching, the tree and repair | F1 |
| `rltc_top` (own cells) | 17,000 | @@TOPCELLS@@ | F2 |

`FILTER_COUNT` is 2, the value that comes nearest the planned partition size.
The credit ledger (about 11,000 cells), the header extractor (about 5,500) and
the two queue-pair checkers (about 12,000 each) are the largest departures from
the estimates of the specification's section "Sizes and margins".

### Closed

@@CLOSED@@

### Open

Each item that the sign-off command judges stands in `signoff/pending` with its figure.

@@OPEN@@

## Release 1.0

@@RELEASE@@

## Using the repository

Tools needed: `signoff` (the sign-off command, the only judge of sign-off), the
ASAP7 kit and OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD and OpenSTA, Yosys
with `read_slang`, Verilator, Icarus Verilog, KLayout's Python module (for the
layout picture), Python 3 and Tcl. `make model` also needs Debian's `rumur`.

| Command | What it does |
|---|---|
| `make check` | the test command that CI runs: lock, design, bench, coverage and mutants of both levels, the own scripts that need only the sources, the proofs behind the shift false paths, the partition's flow through global placement with its checks, and early sign-off of both levels |
| `make signoff PORT_THREADS=8 TOP_THREADS=4 TOP_ROUTE_THREADS=12 THREADS=4` | both levels from a clean checkout to GDS, both sign-off runs, which record their figures, and every own check, with a summary of every step in `build/signoff_steps/summary.tsv` |
| `make release` | the sign-off command's release runs of both levels against the committed figures |
| `make port-backend PORT_THREADS=8` | the partition from RTL to GDS and its hand-off views |
| `make port-signoff`, `make top-signoff` | each level's whole sign-off run |
| `make top-backend TOP_THREADS=4` | the top from RTL to GDS on the partition's views |
| `make port-hold-buffers`, `make top-hold-buffers` | the hold-buffer report of each level, one mode and corner a session |
| `make top-clock-tree` | the top's clock trees on the extracted wires: insertion, skew through the hierarchy, bank lead, capture lag and clock-pin slew |
| `make port-scan-shift`, `make top-scan-shift` | a shift through every scan chain of each level's routed netlist |
| `make flat-timing`, `make cell-report` | flat timing across the hierarchy; instances, SLVT share, utilization and channels |
| `make four-state`, `make port-four-state`, `make top-four-state` | the four-state simulation of the RTL and of each level's routed netlist |
| `make top-floorplan-check` | the top's floorplan and routed databases against the floorplan rules |
| `make handoff`, `make handoff-check` | the hand-off views of both levels with their manifest in `build/handoff`, and every view loaded in a fresh session as the chip team loads it |
| `make top-picture-routed` | the picture above, from the routed top |
| `make model`, `make unit` | the Murphi models and the unit testbenches (outside CI) |

Each own check but `top-hold-buffers` has a test target (`make flat-timing-test`
and so on) that plants a fault in a copy of its input and passes only when the
check fails on it. The
top's floorplan check runs in `make signoff` on every top build and not in CI,
because it needs the routed partition's abstract. CI runs `make -j4 check
THREADS=4`, which took 22 minutes at `aef8512` on a loaded machine. Build
results go to `build/`.

## Documents

- [Rosendale-LTC block specification](doc/spec.rst), with the floorplan, clocking and derived sizes.
- [Rosendale-LTC interface description](doc/interface.rst): every port and register of both levels.
- [Integration notes](doc/integration.rst): outline, clocks, budgets, resets, scan and power for the chip team.
- [Design review](doc/design_review.rst): the review findings and what covers each.
- [Port partition testbench](doc/verification/port_bench.rst) and [Top testbench](doc/verification/top_bench.rst): the test plans.
- [Runs](runs/README.rst): the table of runs and a record of each run that decided something.
