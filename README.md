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

The figures below come from commit `ec44794` (CI: `make -j4 check THREADS=4` on a clean checkout, 12 minutes 52 seconds) and the runs named in each row. Both
levels are placed. Neither level has a clock tree, routing or a whole sign-off run
yet, so the design is **not signed off**.

| Target (specification) | Goal | Measured | Run |
|---|---|---|---|
| Partition throughput, `words_per_cycle` | at least 1.0 | 1.0 | CI, partition bench `workload` |
| Top throughput, `qp_updates_per_cycle` | at least 2.0 | 2.0 | CI, top bench `workload` |
| Setup at SS with 5% OCV, `prt_clk` | no negative slack | +6.9 ps after placement, ideal clocks | P4 |
| Setup at SS with 5% OCV, `core_clk` | no negative slack | partition +74.9 ps (P4), top +18.5 ps (T3), ideal clocks | P4, T3 |
| Setup at SS with 5% OCV, `reg_clk` | no negative slack | partition +2,412.6 ps, top +358.5 ps | P4, T3 |
| Hold at SS and FF | no negative slack | not repaired yet (before the clock tree: -6.2 ps at FF in the partition) | P4 |
| Clock skew and insertion delay | 80 ps, 100 ps; 350 ps, 595 ps | not built yet | none |
| Hold buffers | under 8% (partition), 10% (top) | not measured yet | none |
| SLVT share of instances | at most 28% | 5.6% partition, 9.4% top | P4, T3 |
| Partition utilization | 50% routed | 43.7% placed, before tree and repair | P4 |
| Top channels | at most 12 um | 11.8 um widest free gap in the macro row | T3 |
| Routing layers | M1-M6 partition, M1-M7 top, M8-M9 power | set in the flow, not routed yet | none |
| Static IR drop | 0.5% partition, 1.5% top | not run yet | none |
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

### Open

The open items are listed in `signoff/pending` and in the
[Design review](doc/design_review.rst) table. The main ones:

- Scan stitching, clock trees, hold repair, routing, GDS, hand-off views from the routed partition, and a whole sign-off run at both levels.
- Both levels are well over their planned instance counts (see above).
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
