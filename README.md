# Rosendale-LTC

Rosendale-LTC is the InfiniBand link and transport checker of a protocol analyzer
ASIC, built in ASAP7. It checks one pair of 4x HDR links in both directions. Four
port partitions (`rltc_port`, one for each link direction, at 1.0625 GHz) delineate
packets, check the ICRC and VCRC, keep the link credits, run header match filters
and error counters, and write a 64-bit summary of each data packet into a
two-clock crossing buffer. The top (`rltc_top`, at 1.0 GHz) checks transport
sequencing in a queue-pair table of sixteen `fakeram_256x64` banks and runs an
eight-state trigger sequencer whose 128-bit event records leave on the north edge.

![Placed top, run T3](runs/rltc_top_placed.png)

The picture is the placed top of run T3: the four partitions in a row along the
south edge, the macro row of bank pairs with the process-monitor keep-out (orange),
and the top's own logic above.

## Status

The figures below come from commit `ec44794` (CI: `make -j4 check THREADS=4` on a
clean checkout, 12 minutes 52 seconds) and from the runs named in each row. The
partition is routed and its whole sign-off run (B3, commit 829742d) ends
`SIGNOFF OPEN`: 28 checks pass, and the one open check, `structure`, stands in
`signoff/pending` because the routed partition's scan chains are not stitched yet. The top is placed and has no
clock tree, routing or sign-off run yet. The design is **not signed off**.

| Target (specification) | Goal | Measured | Run |
|---|---|---|---|
| Partition throughput, `words_per_cycle` | at least 1.0 | 1.0 | CI, partition bench `workload` |
| Top throughput, `qp_updates_per_cycle` | at least 2.0 | 2.0 | CI, top bench `workload` |
| Setup at SS with 5% OCV, partition | no negative slack | +9.1 ps (func), routed, extracted | B3 (sign-off) |
| Hold at SS and FF, partition | no negative slack | +7.5 ps worst (func, FF); shift +8.3 ps (FF) | B3 (sign-off) |
| Setup at SS, top | no negative slack | core_clk +18.5 ps, prt_clk +151.0 ps, reg_clk +358.5 ps, placed, ideal clocks | T3 |
| Skew per partition domain | at most 80 ps | prt_clk 23.9 ps, core_clk 11.2 ps, reg_clk 3.7 ps (SS) | B3 |
| Insertion delay inside the partition | prt_clk 350 ps from the die pin | prt_clk 240.9 ps, core_clk 137.6 ps at the partition pin (SS) | B3 |
| core_clk skew through the hierarchy, insertion | 100 ps, 595 ps | top tree not built yet | none |
| Hold buffers | under 8% (partition), 10% (top) | partition 0.68% of standard-cell area, every mode and corner; top not routed | B3 |
| SLVT share of instances | at most 28% | 7.2% partition (B3), 9.4% top (T3) | B3, T3 |
| Partition utilization | 50% routed | 45.3% routed | B3 |
| Top channels | at most 12 um | 11.8 um widest free gap in the macro row | T3 |
| Routing layers | M1-M6 partition, M1-M7 top | partition routed on M2-M6; top not routed | B3 |
| Static IR drop, partition share | 0.5% | 0.37% | B3 |
| Partition DRC and LVS | no marker | 0 judged markers; LVS passed | B3 |
| Partition coverage | 90% lines and branches | 99.8% lines, 98.8% branches | CI |
| Partition mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | CI |
| Top coverage | 90% lines and branches | 97.8% lines, 95.5% branches | CI |
| Top mutants | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | CI |

Planned sizes against measured ones:

| Level | Planned instances | Measured | Run |
|---|---|---|---|
| `rltc_port` | 26,000 | 37,907 synthesized cells; 43,447 placed, of which 6,438 are scan tie cells that stitching removes | P4 |
| `rltc_top` (own cells) | 17,000 | 45,515 placed, of which 7,220 are scan tie cells | T3 |

`FILTER_COUNT` is 2, the value that comes nearest the planned partition size.

### Closed

- RTL of every unit of both levels at full size.
- The Murphi models of the queue-pair checker (`make model`).
- Both benches pass every run on the RTL, and both meet the coverage and mutant bars.
- Constraints for both levels and both modes; early sign-off of both levels.
- Both levels placed on their designed floorplans, with setup met at SS after placement.
- The partition routed to GDS with setup and hold met at every corner in both modes, DRC and LVS clean, IR drop within its share, and its hand-off views written one corner a session (run B3).
- Scan stitching by location with lockup latches, and a scan shift simulation through every chain of both levels (the partition after its clock tree, the top after placement; the committed flow does not call the stitching yet).

### Open

The open items are listed in `signoff/pending` and in the
[Design review](doc/design_review.rst) table. The main ones:

- The partition's scan chains are not stitched in the routed flow yet (`structure` in `signoff/pending`); the core domain's early-to-late arrival spread is 30.5 ps against its 30 ps share.
- The top's routing, GDS and sign-off run on the routed partition's views (its clock trees are built, runs T4 and T5); flat timing across the hierarchy.
- Both levels are well over their planned instance counts (see above). The locked `cells` figures (52,000 for the partition and 34,000 for the top) are twice the specification's planned sizes, so the size check passes; at the specification's sizes the top's synthesized netlist (37,857 cells against 1.5 x 17,000) would fail it.
- Connections whose two QPs have different offsets from their bases are mis-paired (review case S2).

## Using the repository

Tools needed: `signoff` (the sign-off command, the only judge of sign-off), the
ASAP7 kit and OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with
`read_slang`, Verilator, Icarus Verilog, Python 3 and Tcl. `make model` also needs
Debian's `rumur`.

| Command | What it does |
|---|---|
| `make check` | the test command that CI runs: lock, design, bench, coverage and mutants of the partition, lock, design, bench, coverage and mutants of the top, the own scripts, the partition's flow through global placement with its checks, and early sign-off of both levels |
| `make port-place` | the partition through placement |
| `make port-views top-place` | the partition's views and the top through placement |
| `make model` | the Murphi models (outside CI) |
| `make unit` | the unit testbenches (outside CI) |

Set `THREADS` to pin the thread count of each flow step (`make -j4 check THREADS=4`
in CI). Build results go to `build/`.

## Documents

- [Rosendale-LTC block specification](doc/spec.rst), with the floorplan, clocking and derived sizes.
- [Rosendale-LTC interface description](doc/interface.rst): every port and register of both levels.
- [Design review](doc/design_review.rst): the review findings and what covers each.
- [Port partition testbench](doc/verification/port_bench.rst) and [Top testbench](doc/verification/top_bench.rst): the test plans.
- [Runs](runs/README.rst): the table of runs and a record of each run that decided something.
