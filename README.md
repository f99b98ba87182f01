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

![Routed top, runs F3 and F5](runs/rltc_top.png)

The picture is the routed top of run F3 (`make top-picture-routed`, without
the supply mesh), which run F5's database draws again byte for byte: the four partitions (blue) in a row above the capture band
(purple) at the south edge, the macro row of sixteen banks (red) with the
process-monitor keep-out (orange) and its end slots (grey), and the top's own
logic (grey-blue) with its clock buffers (green) around the banks and in the
north band.

## Status

The tree holds release 2.0 (power recovery). Its partition is signed off on
the present RTL (run W8); its top is not yet signed off on that partition.

Three faults found after run T13 are mended in the tree, each with a case in
a unit test that fails on the RTL before the mend:

- A reset of one side of the crossing buffer cleared that side's pointer
  before the other side was held, so the core side could hand the top an
  old summary during a port reset. A side now clears its pointer only while
  the other side's handshake shows that side held (`e6c3fb1`).
- A prt reset cleared `fc_out_vl` and `fc_out_fccl` at the edge at which
  the request fell, so the partner could take VL 0 with limit 0, a limit
  that was never sent. The two now keep their values up to the reset's
  sixth edge (`747d188`).
- The top's hold-buffer report left out the capture delay buffers; it now
  counts them (`e6c3fb1`).

The partition's bench `errors` run and the front end's `header_checks`
vectors gained a correct packet with the largest PktLen, 2,047 (2,048
lanes), the only length that needs the twelfth bit of the header
extractor's expected lane count; the RTL is unchanged. On the new cases the
partition's function checks passed again at `46e12c3` (bench 17 of 17 items, 99.82% of
lines, 98.71% of branches, mutants 26 of 30 and 19 of 20), and a copy of the
RTL with that count eleven bits wide fails the `errors` run and the header
extractor's unit test ("The largest PktLen" in the partition bench's
description). Run W8's whole run, which signed the partition off, ran the
bench on the cases before this packet.

Run W8, a clean checkout at `747d188` taken to `b72afcb` while it ran (see
[run W8](runs/W8_fccl_sender_reset.rst)), laid the partition out with a hold
repair margin of 14 ps and, new in the partition's flow, the ECO stage on the
routed database, which swapped 23 cells to a faster flavor after detailed
routing had left -1.1 ps of setup. Its whole run gave
`SIGNOFF PASS rltc_port: 28 passed` with setup +15.8 ps at SS, hold +11.3 ps
at FF (release 1.1: +4.8 and +8.0 ps), a static drop of 0.287%, power
19.06 mW and 1,380 hold buffers (1.69%); its release run and every own check
of the partition passed, and run W9 gave the same whole run again at `5a7cb5d`.

Run W8 routed the top on those views with 0 violations, but with -1.3 ps of
hold at FF after its ECO stage. Run W9 (run W8's build folder at `5a7cb5d`,
see [run W9](runs/W9_top_hold_eco.rst)) gave the top's ECO stage a hold ECO:
17 delay buffers in front of the 15 endpoints under 5 ps, placed and routed
on the routed top with 0 violations, after which the flow's final report
reads +15.8 ps setup at SS and +4.7 ps hold at FF. Its whole run gave
`SIGNOFF FAIL rltc_top (not signed off): 27 passed; failed: equiv, rtl`:
the clock mux of scan chain 5's last flop had been joined by the tree step to
a core leaf behind a register-group clock gate, so that flop's clocks differ
from the netlist's and the RTL's. Every timing, power (128.23 mW), drop
(0.92%), routing, DRC and LVS item passed. Of the top's own checks the
hold-buffer report (3,744 buffers, 3.92%, in both modes at every corner), the
scan shift, the cell report and the floorplan check passed; flat timing (the
capture registers of ports 2 and 3 up to 4.1 ps ahead of their port registers
at FF), the clock tree report (the bank pairs of `u_qp_checker1` leading by up
to 47.9 ps at SS, over the 40 ps of its window) and the hand-off load test
(`scan_out[5]` unconstrained in shift, from the same clock mux) failed. The
tree step now skips gated leaves (`e7ceb20`) and aims the capture registers
20 ps after the partition's latest register (`ba2d4ca`); a trial of the tree
at `ba2d4ca` on run W8's placement (run W10) joined chain 5's mux to an
ungated leaf and put the capture registers 19.0 to 19.9 ps after the
partition's latest register at FF. The top has not been laid out again with
them, so it has no passing sign-off run on the present design.

Run W7's top, laid out on run W7's partition (the design before the FCCL
sender's change), gave `SIGNOFF PASS rltc_top: 29 passed` in a whole run made
by hand on its build folder: hold +0.3 ps at FF, setup +19.7 ps at SS,
128.80 mW (see [run W7](runs/W7_trunk_buffers.rst)). Those figures stand for
that design only. Runs T12 and T13 laid the top of the design before the
crossing buffer's mend, on run W3's partition (see "Release 2.0" below and
[runs W4, T12 and T13](runs/T12_T13_top_release_2_0.rst)).
Releases 1.0 and 1.1 are rebuilt from their own commits by
`make release-1.0` and `make release-1.1` (see "Earlier releases").

Both earlier releases are signed off. Release 1.0 is the design at commit `0ed549d`
and release 1.1, which adds ECO 1 (review case Q3), the design at commit
`3021cd9`. Run E3 built both from a clean checkout at `3021cd9` by one
`make signoff-releases`, with every step passing and `SIGNOFF PASS` in all four
whole runs and in three of the four release runs, whose fourth ended with
its machine. Run E4 built both again the same way at `3021cd9` on another new
machine, in 3 hours 42 minutes, with the same figures and `SIGNOFF PASS` in
all four whole runs and all four release runs (see "Release 1.1" below,
[run E3](runs/E3_clean_releases.rst) and [run E4](runs/E4_clean_releases.rst)).
The figures of release 1.0 below are from run F5 at `0ed549d`, which runs F6,
E3 and E4 gave again; those of release 1.1 are from run E3 at `3021cd9`,
which run E4 gave again. What stays open is listed under "Open".

## Release 2.0 (power recovery)

Release 2.0 lowers the power of both levels with clock gates and enables
alone, with release 1.1's function, die, outlines and limits, and with the
sign-off benches of release 1.1 locked. Its goals are at most 21.0 mW for a
partition and 145 mW for the top on the sign-off workloads (release 1.1:
26.07 and 192.26 mW), and they stand as `power_mw` goals in
`signoff/rltc_port.toml` and `signoff/rltc_top.toml`. The specification's
section on power derives them from the breakdown of release 1.1 (run W1) and
gives each change with its reason and saving; the design review's findings
P1 to P16 cover the plan and that section.

What is in the tree:

- ECO 1 folded into `rtl/`, `model/`, `tb/` and `tests/`; the benches equal
  the locked copies and read `tests/cases/` (finding P1).
- `make power-breakdown`, which sums a sign-off run's power by unit and
  class and gives each memory's enable duty (run W1).
- A clock gate in each of the sixteen bank wrappers, with an enable made of
  the clear, the registered write-back and the arbiter's read candidates
  (findings P4, P8, P9). On the top's workload every gate is open at 17.3%
  of the edges, with no edge open without an access (run G1).
- The crossing buffer's write and read clock gates (finding P2) and 47
  register-group gates in the partition, with test enable `scan_en`.
- Assertions that every access or load has its gate open, in the unit
  testbenches and the top's four-state run, with directed cases for the
  terms that the sign-off workloads never use (MTU reads under traffic, lane
  skid reads, refresh passes, resets and clears in traffic, over-limit
  packets on one virtual lane), each family seen to fail on an enable with a
  term left out (`make bank-gate-test`, `make unit-gate-test`).
- The flow for the gates: each bank gate is swapped for an `ICGx8DC` beside
  its bank and driven as the bank pair's branch load, with the bank lead
  aimed as before; the crossing buffer's two gated clocks are buffered and
  tapped after the partition's tree is built; `make top-clock-tree` judges
  the banks behind their gates.

| Target | Goal | Release 2.0 | Run or check |
|---|---|---|---|
| One `make signoff` from a clean checkout | every step passes | not yet made through at the tree's commit; run W8 (clean checkout at `747d188`, stopped and started again three times) passed every partition step; run W9 (run W8's build folder at `5a7cb5d`) ran every step: 14 passed, and the top's whole run, flat timing, clock tree report and hand-off load test failed | runs W8 and W9 |
| Partition sign-off | `SIGNOFF PASS rltc_port` | run W8 at `b72afcb`: `SIGNOFF PASS rltc_port: 28 passed`, figures recorded; release run `SIGNOFF PASS rltc_port: 29 passed` | run W8 (`port-signoff`) |
| Partition power | at most 21.0 mW | 19.06 mW (run W8); 26.07 in release 1.1 | run W8 |
| Partition setup, hold | no negative slack, and no margin given away against release 1.1 | +15.8 ps at SS, +11.3 ps at FF (release 1.1: +4.8, +8.0 ps): met | run W8 |
| Partition clocks | the locked clock limits; clock-pin slew under 60 ps | clock check passed; skew 179.5 ps (127.1 in release 1.1), clock-pin slew 21.6 ps | run W8 |
| Partition IR drop, utilization | 0.5%; 50% routed | 0.285% on VDD, 0.287% on VSS (2.01 mV at a `prt_clk` leaf buffer); 50.1% | run W8 |
| Partition hold buffers, scan shift, four-state netlist | under 8%; every chain; no unknown, equal to the model | 1,380, 1.69% in both modes at every corner; passed (6,437 scan flops on 8 chains); 39,700 samples, 0 unknown, 1,101 of 1,101 summaries, none differing | run W8 |
| Partition function, coverage, mutants | every bench run; 90% lines and branches; 85% and 70% of mutants | 17 of 17; 99.82% / 98.71%; 26 of 30, 19 of 20 (new survivor 7, caught by the credit ledger's unit test; see the partition bench's notes) | run W8 and CI |
| Top function, coverage, mutants | as above | 20 of 20 bench items; 98.37% / 96.18%; 28 of 30, 19 of 20 (survivors 6, 20 and 98; see the top bench's notes) | function checks on the RTL of `747d188` and CI |
| Four-state runs of the RTL | equal to the model's streams | both levels passed | runs W8 and W9 (`four-state`) |
| Bank gate duty | well under the top's break-even of 37% | 17.3% on every bank | `make bank-duty` (run G1) |
| Top layout | routed with no violation, then the ECO stage and the finish | run W9 on the present partition (run W8's routes): ECO stage 1 swap for slew, then 17 hold buffers in front of 15 endpoints routed with 0 violations; flow's final report +15.8 ps setup at SS, +4.7 ps hold at FF; but its tree joined chain 5's clock mux to a gated leaf and left the capture registers of ports 2 and 3 up to 4.1 ps ahead of their port registers at FF (mended in the tree step at `e7ceb20` and `ba2d4ca`, not yet laid out) | runs W8 and W9 |
| Top power | at most 145 mW | 128.23 mW in run W9's whole run (which failed on other items); run W7's top 128.80 mW; 192.26 mW in release 1.1 | run W9 |
| Top sign-off | `SIGNOFF PASS rltc_top` | not met on the present design: run W9 `SIGNOFF FAIL rltc_top (not signed off): 27 passed; failed: equiv, rtl` (chain 5's end flop clocked through a gated leaf), with setup +15.8 ps at SS, hold +4.7 ps at FF, drop 0.92%; run W7's top (the design before the FCCL sender's change): `SIGNOFF PASS rltc_top: 29 passed` | runs W9 and W7 |
| Top own checks | every own script passes | run W9: hold-buffer report 3,744 buffers (2,248 capture delay buffers, 17 of the hold ECO), 272.94 um² or 3.92% in both modes at every corner, worst hold +4.7 ps at FF; scan shift, cell report, floorplan check, four-state netlist run and hand-off views passed; flat timing failed (capture lag of ports 2 and 3 at FF, -1.5 and -4.1 ps at the earliest), the clock tree report failed (bank lead of `u_qp_checker1` up to 47.9 ps at SS, window 15 to 40 ps) and the hand-off load test failed (`scan_out[5]` unconstrained in shift) | run W9 |

The partition of release 2.0, with the crossing buffer's mend and the FCCL
sender's change, is signed off in its whole run and its release run with its
power goal met and its margins above release 1.1's (run W8). The top of the present design is routed with hold met after the new hold ECO (run W9), but its whole run failed on the clock of one chain end, and flat timing, the clock tree report and the hand-off load test failed on its tree; the tree step is mended for two of those causes and the top must be laid out again from its tree; run W7's top, on the partition before the FCCL sender's change, passed its whole run. No `make signoff` has run through from a clean checkout at the tree's commit, and the top's release run, its power breakdown and the hand-off of such a run are not done. The
power record of the work so far, with a picture of run W3's routed top and
its bank gates, is [Power recovery of release 2.0](runs/power_recovery.rst).

## Status of release 1.0

Release 1.0 is the design at commit `0ed549d`, and both levels are signed
off. Run F5 built it end to end by one `make signoff` from a fresh clone with
an empty build folder at that commit, with no step made by hand, in 2 hours 37
minutes (see [run F5](runs/F5_clean_rebuild.rst)). Run F6 built it again the
same way on a new machine that held no earlier build folder, at `8fbb79d`,
whose design, flow and scripts are those of `0ed549d`, in 2 hours 35 minutes,
with the same verdicts, layouts, figures and picture (see
[run F6](runs/F6_clean_rebuild.rst)). Run E3 built it a third time, on
another new machine at `3021cd9`, as the first half of `make
signoff-releases`, in 2 hours 39 minutes, with the same figures and
release verdicts; its partition whole run gave the lock check as not
applicable, because at first no locked limits stood beside the clone (see
[run E3](runs/E3_clean_releases.rst)). Run E4 built it a fourth time, on
another new machine at `3021cd9`, in 2 hours 20 minutes, with the same
figures and release verdicts and the lock compared in every run
(see [run E4](runs/E4_clean_releases.rst)). Every step passed: both
layouts to GDS with the ECO stage, both whole sign-off runs, every own check
and the hand-off views. The sign-off command gave:

```text
SIGNOFF PASS rltc_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
SIGNOFF PASS rltc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
```

in the whole runs of `make signoff`, which recorded their figures in
`runs/signoff.csv` and left it unchanged, and, in the release runs on the same
build folder, which compared the figures with that record:

```text
SIGNOFF PASS rltc_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
SIGNOFF PASS rltc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
```

Every item of `signoff/pending` but one early 'tool:' row is closed (see
Open). Run F5's layouts are those of runs F1 (partition) and F3 (top), on
which release 1.0 was first named at commit `3e350c7`: the same final
reports, router passes, sign-off figures and routed picture. Between
`3e350c7` and `0ed549d` one RTL change lists the inputs of the header slot's
lane-pick block for Icarus (`891ee70`), which leaves the synthesized
partition netlist as it was; the top bench, the four-state benches and the
own shift-mode reports gained checks. The commits after `0ed549d` change
only documents, run records and tests: the top bench's `drop_counter` run
gained a core reset taken while the records-dropped counter's carry flag is
set, and the top's four-state bench checks the content of each credit
summary. Neither touches the RTL, the flow or the layouts. Run V1 made the
function check, the gate-level check, the four-state runs and the release
runs of both levels again with them at `18ec2be`, on run F6's build folder:
every check passed, and the release runs gave the verdicts above (see
[run V1](runs/V1_test_changes.rst)). Every figure below is from run F5 at
`0ed549d` unless the row says otherwise; rows that name the flow's final
report give the flow's own figures, not the sign-off command's.

| Target (specification) | Goal | Measured | Run F5 step |
|---|---|---|---|
| Partition throughput, `words_per_cycle` | at least 1.0 | 1.0 | partition sign-off runs (bench) |
| Top throughput, `qp_updates_per_cycle` | at least 2.0 | 2.0 | top sign-off runs (bench) |
| Setup at SS with 5% OCV, partition | no negative slack | +5.0 ps (func SS), +102.2 ps (TT), +146.6 ps (FF) | partition release run |
| Hold at SS, TT and FF, partition | no negative slack | +10.6 / +9.7 / +8.0 ps (func), +38.5 / +20.7 / +8.6 ps (shift) | partition release run |
| Setup at SS, TT and FF, top | no negative slack | +14.8 / +287.7 / +360.1 ps (func SS / TT / FF), +330.4 / +499.3 / +589.6 ps (shift) | top sign-off runs |
| Hold at SS, TT and FF, top | no negative slack | +28.5 / +18.2 / +1.6 ps (func SS / TT / FF), +33.1 / +18.2 / +1.6 ps (shift) | top sign-off runs |
| Flat timing across the hierarchy | no negative slack | met in both modes: functional setup +5.0 ps at SS (inside a partition), hold +1.6 ps at FF; capture-to-partition paths +578.6 ps setup at SS and +29.5 ps hold at FF | `flat-timing` |
| Skew per partition domain | at most 80 ps | prt_clk 23.2 ps, core_clk 12.1 ps, reg_clk 8.2 ps (SS) | `port-backend` (flow's clock tree report) |
| core_clk skew through the hierarchy, with the banks | at most 100 ps at SS and FF | 76.9 ps (SS), 57.4 ps (FF) | `top-clock-tree` |
| core_clk insertion, pin to deepest sink | at most 595 ps | 419.8 ps (SS) | `top-clock-tree` |
| Port clock insertion from the die pin; capture lag at FF | at most 350 ps; 0 to 40 ps after the partition | 237.0 to 241.4 ps (SS); 1.2 to 3.9 ps | `top-clock-tree` |
| Bank lead and bank hold at FF | every bank ahead, hold met without buffers | lead 12.8 to 23.2 ps at FF, hold +17.0 ps at FF with no buffer | `top-clock-tree` |
| Clock-pin slew at TT | at most 60 ps | partition 22.4 ps; top 37.9 ps, none of 8,585 pins over | partition release run; `top-clock-tree` and the top sign-off runs' clocks check |
| Hold buffers | under 8% (partition), 10% (top), every mode and corner | partition 728, 0.90% in every mode and corner; top 1,681, 1.79% in every mode and corner (worst func hold +1.6 ps at FF), counted without the capture delay buffers (2,248 `BUFx2_ASAP7_75t_R`, 163.9 um², counted on run W6's placed top), with which the share is about 4.2% by arithmetic on these figures, not by a run of the report | `port-hold-buffers`, `top-hold-buffers` |
| SLVT share of instances | at most 28% | partition 7.9%; top 11.7% | `port-backend`, `top-backend` (flow's final reports) |
| Partition utilization | 50% routed | 49.7%, in the band of 49 to 55% that the cell report holds it to | `cell-report` |
| Die area goals | at most 13,050 um² (partition), 105,200 um² (top) | 12,974 um² (119.826 x 108.270 um); top 104,670 um² (511.434 x 204.660 um) | sign-off runs of both levels |
| Top channels | at most 12 um | 11.80 um widest gap | `cell-report`, `top-floorplan-check` |
| Routing layers | M1-M6 partition, M1-M7 top | both as required: the routing checks of both levels passed | sign-off runs of both levels |
| Static IR drop | 2% per rail, shared as 0.5% partition and 1.5% top | partition 0.38% (VSS), 0.36% (VDD); top 1.01% (7.07 mV, worst rail), 191.8 mW on the workload | sign-off runs of both levels |
| DRC and LVS | no marker | both passed; the top's deck ran on the 219 of 1,092 windows that the command drew, and on run F3's build folder passed again on a second draw (`--seed 2`) | sign-off runs of both levels; the second draw on run F3 |
| Scan shift through every chain | no wrong bit | 8 chains of 803 to 804 flops in the partition; 8 chains of 4,277 flops through the whole top | `port-scan-shift`, `top-scan-shift` |
| Four-state simulation after reset | no unknown control output | no unknown control output, and every summary equal to the reference model's stream: partition 1,100 of 1,100 in the RTL and the routed netlist; top 2,189 of 2,189 besides 36 credit summaries in the RTL and the routed netlist, the sequencer armed; each credit summary within its field checks (run V1) | `four-state`, `port-four-state`, `top-four-state` |
| Coverage | 90% lines and branches | partition 99.8% and 98.8%, top 98.35% and 96.10% | sign-off runs of both levels |
| Mutants | 85% of all, 70% of control | partition 28 of 30 and 19 of 20, top 30 of 30 and 20 of 20 | sign-off runs of both levels |

Planned sizes against measured ones:

| Level | Planned instances | Measured | Run |
|---|---|---|---|
| `rltc_port` | 26,000 | 37,906 synthesized cells; 38,957 placed instances after scan stitching, the tree and repair | F5 |
| `rltc_top` (own cells) | 17,000 | 45,517 instances in the flow's final report, of them 1,681 hold buffers and 2,016 clock tree cells | F5 |

`FILTER_COUNT` is 2, the value that comes nearest the planned partition size.
The credit ledger (about 11,000 cells), the header extractor (about 5,500) and
the two queue-pair checkers (about 12,000 each) are the largest departures from
the estimates of the specification's section "Sizes and margins".

### Closed

- The top's hold lost between its global and its detailed routes (9.7 ps in run W7, 11.3 ps in run W8) is mended by the hold ECO in the top's ECO stage (`5a7cb5d`): in run W9, 17 delay buffers in front of the 15 endpoints under 5 ps, routed on the routed top with 0 violations, took hold at FF from -1.3 to +4.7 ps in the flow's timer and in the whole run's slack check, and the hold-buffer report counts them (3,744 buffers, 3.92%, in both modes at every corner).
- Release 2.0's partition gives away no margin against release 1.1: setup +15.8 ps at SS and hold +11.3 ps at FF (release 1.1: +4.8 and +8.0 ps), with the hold repair margin at 14 ps and the ECO stage on the routed partition (run W8).
- One `make signoff` from a clean checkout builds both levels to GDS, signs both off and passes every own check (run F5, commit `0ed549d`, 2 hours 37 minutes; run F6 on a new machine, commit `8fbb79d`, 2 hours 35 minutes, the same layouts and figures).
- Release 1.1 (ECO 1): one `make signoff-releases` from a clean checkout builds release 1.0 and then ECO 1 on it and signs off both, with every own check on the ECO databases passing: `SIGNOFF PASS` for `rltc_port_eco1` and `rltc_top_eco1` in the whole runs, with 8 cells added and none moved in the partition and none added at the top (run E3, commit `3021cd9`, 3 hours 58 minutes), and in the release runs; run E4 at the same commit gave the same on another new machine, with all four release runs (3 hours 42 minutes), since run E3's last release run ended with its machine.
- Review case Q3 is closed in release 1.1: a QP_BASE write restarts the partition's summary writer, and the benches' `qp_base` runs of the partition and the top pass on the patched copy (findings E1 to E3 of the review of ECO 1; E4's window is stated under Open).
- RTL of every unit of both levels at full size, frozen at `b402e42` with the PCS capture registers and the queue-pair table keyed by destination QP, and frozen again at `891ee70` after the header slot's lane-pick block listed its inputs (see "RTL freeze" in the specification).
- The four-state runs compare every summary with the reference model's stream; the partition's RTL run, which gave 1,102 summaries against 1,098, now agrees with the model and the routed netlist (Icarus had kept stale lane picks).
- The own shift-mode reports (flat timing, hold-buffer reports) time the registers behind clock gates and fail when a register clock pin gets no clock edge: the top's shift hold reads +1.6 ps at FF, the sign-off figure (runs F3 and F5).
- The Murphi models of the queue-pair checker (`make model`), with the table keyed by destination QP.
- Both benches pass every run on the RTL and meet the coverage and mutant bars in CI.
- Constraints for both levels and both modes, with a proof behind each false path inside one clock (`make scan-select-proof`, `make gate-enable-proof`), and bounds on the scan links between the top's clock domains in functional mode.
- The partition at 50% routed utilization, from RTL to GDS and hand-off views: `SIGNOFF PASS` with the release bars (runs F1 and F5).
- The top on its new die (511.434 x 204.660 um, 104,670 um²) with the capture band, the designed clock trees and the buffered shift clock: `SIGNOFF PASS rltc_top: 29 passed` on runs F3 and F5, with every miss of runs F1 and F2 mended at its cause (the netlist names, the functional setup of the scan links, the far leaf buffers, the slew driver, the ECO stage's dropped patches and the chain end's synchronizer).
- The project's own checks on the top of runs F3 and F5: the clock-tree report, flat timing, the hold-buffer report, the scan shift through the whole chains, the four-state run of the routed netlist, the cell report, the floorplan check, the hand-off views and their load test all pass.
- The top bench catches a carry flag of the records-dropped counter left out of the core reset (a fault outside the sign-off draw), and the top's four-state bench checks every credit summary's fields; both checks were seen to fail on a scratch copy of the RTL with the fault planted (`four-state-test` plants the credit summary's).
- The project's own checks in `make signoff`, each but the top's hold-buffer report with a test target that plants a fault (the top's report shares its script with the partition's, whose test plants one).

### Open

Each item that the sign-off command judges stands in `tb/pending` with its figure. The row `*` of release 2.0 was taken out of that list at `9549053`, because nothing failed under it in run W3's partition runs and the function checks in CI; the top's whole run has not been made with the list as it is.

- Release 2.0 on the present RTL (the crossing buffer's mend `e6c3fb1`, the FCCL sender's change `747d188`) is signed off at the partition level only (runs W8 and W9). Its top, routed on run W8's partition views, meets hold after the hold ECO of `5a7cb5d` (+4.7 ps at FF), but run W9's whole run failed on equivalence and the rtl check: the tree step had joined the clock mux of scan chain 5's last flop (`u_top_regs.core_wdata[24]`) to a core leaf behind register-group clock gate 31. The same mux left `scan_out[5]` unconstrained in shift in the hand-off load test. `e7ceb20` makes the tree step skip gated leaves (run W10, a trial of the tree on run W8's placement: chain 5's mux on an ungated leaf). Flat timing failed on the capture registers of ports 2 and 3, up to 4.1 ps ahead of their port registers at FF; `ba2d4ca` aims them 20 ps after the partition's latest register instead of 8 (run W10: 19.0 to 19.9 ps at FF after the tree and 12.0 to 16.8 ps on its detailed routes, against 1.0 to 6.3 ps on run W9's routes; run W10 routed with 0 violations and +2.3 ps hold at FF before its hold ECO, which its session's end cut off). The top must be laid out again from its tree with both, then signed off with its own checks and hand-off; the hold ECO of `5a7cb5d` stays in the top's ECO stage.
- The clock tree report's bank lead window (15 to 40 ps at every corner) is missed at SS by the bank pairs of `u_qp_checker1` in run W9 (34.3 to 47.9 ps; 25.0 to 31.5 ps at FF). A pair's branch is balanced at FF by its banks' hold, its lead grows from FF to SS, and the routed wires made the banks about 10 ps earlier at SS than the tree step's estimate (run W10's tree: up to 37.3 ps at SS on the tree's estimate, up to 41.1 ps on its detailed routes). The architecture's own rule (hold at FF without buffers, the whole spread at SS with the banks within 100 ps: 76.5 ps in run W9, 82.2 ps on run W10's routes) is met. Not mended.
- Release 1.1's and run F3's top hold-buffer figures (1,681 buffers, 1.79%) leave the 2,248 capture delay cells out; run W7's report with them counted gave 3,453 buffers, 3.62%, and run W9's 3,744, 3.92%.
- The trunk buffers are placed on the straps by the clock tree stage from run W7 on; a first try that moved them on the routed database (an ECO in the fill-cell step) stopped twice in detailed routing with `DRT-1231` on a flop that had not moved, and is not in the tree. The partition's grid itself (M5 and M6 straps at 5.4 um) is unchanged, so any other strong cell placed half-way between straps can still approach the limit; the worst cell of run W8 is a leaf buffer at 2.01 mV (0.287%).
- Three mutants of the top's present draw survive (6, 20 and 98, see the top bench's notes): 6 costs power only and no function test can see it; 20 fails 5 of the partition bench's 17 runs on a scratch copy but not the top's locked bench; 98 is caught by the credit ledger's unit test since `76c21bd` but not by either sign-off bench, so the sign-off draw still counts it.
- The partition's own checks did not catch run W5's write gate clocked behind another gate (the sign-off run's equivalence, rtl, gate-level and power checks did); the clock tree stage now stops on it, and its check was seen to report run W5's database.
- Release 2.0 is not signed off. The top's cure (fanout bound at placement) and its ECO stage's setup target were made and judged on runs T12 and T13, on run W3's partition, and its flow closed on run W7's partition (`SIGNOFF PASS rltc_top: 29 passed`); no `make signoff` from a clean checkout has yet run through at the tree's commit, and the top's release run, `make power-breakdown` of the top, the integration notes' top rows and the power record's top figures wait for that run. The top's hold at FF is +0.3 ps in run W7, thinner than release 1.1's +1.6 ps. `repair_timing` crashes on the routed top (run W3), so the ECO stage swaps by `replace_cell`, and its timer must run after each swap: with 28 swaps before one update it read -497.6 ps where a session of its own read +23.7 ps (run T13).
- The top's clock tree report no longer judges the capture registers' upper lag against the partition's earliest register, a stand-in that release 2.0's gated subtrees (47.6 ps of spread at FF) make unreachable; flat timing judges the architecture's window against the port registers themselves (1.0 to 19.3 ps at FF on run T12). The hand-off load test now counts as untimed by open gates an endpoint whose launching registers all sit behind a gate held open; its planted faults were not run again after that change, and none reaches that branch.
- The flow's final slack report took the first path group's worst path until `83c0ef5`, so the partition's final reports of runs W2 and W3 read +17.7 and +12.2 ps where the database has +4.0 and +6.8 ps; the flow figures quoted in earlier records were not read again for the same fault.
- A first try of a scripted timing ECO on run W3's routed partition, to win back release 1.1's margins, rerouted the whole partition instead of the touched nets and was stopped after its router's first pass; its script is not in the tree.
- The step scheduler of `make signoff` starts the next lane after a failed step too, so in run W8 the top's layout started on the views of a partition whose ECO stage had just failed, and was stopped by hand; the summary fails such a run, but the top's run is wasted.
- Two mutants of the partition's draw that release 2.0 brought survive the locked bench: the register file's write enable stuck at 1 (hidden by its gate while `scan_en` is low), caught only by the crossing buffer's unit test with the gates held open, and the prt reset stuck at 1 in the clear of `fc_out_vl` and `fc_out_fccl` (they then never clear), caught only by the credit ledger's unit test (26 of 30 mutants of the present draw caught, 28 in release 1.1).
- Release 2.0's gate checks run on the RTL only; equivalence of the top with the swapped bank gates, the gate-level runs and the scan shift simulation with the new gates are not yet run on a top. The bank gates' test enable is 0, so in shift the banks take random clocks from the scan flops, as in release 1.1.
- The unit benches' gate checks derive each group's next value from the same signals as the RTL, so a fault common to both would not be caught; no check bounds how often a gate opens without need.

- The early run of the top's constraints, with the partition's timing views in the build folder, finds the four bounds on the scan links matching no path on the synthesized netlist, which has no chain yet, though the command's help on early runs says it does not judge that with unstitched chains; signoff 1.6d gives the same, tried a third time on run F6's netlist, a fourth on run E3's, a fifth on run E4's, a sixth on run W3's, a seventh on the same netlist in run T12's build folder, an eighth on run W5's netlist with its partition views, a ninth on run W6's, a tenth on run W7's and an eleventh on run W8's. It stands as an early 'tool:' row in `tb/pending`. In CI, where the views are not built, the early run passes with a note.
- Both levels are well over their planned instance counts. The locked `cells` figures (52,000 for the partition and 34,000 for the top) are twice the specification's planned sizes, so the size check passes; at the specification's sizes the top's synthesized netlist would fail it.
- The queue-pair table, keyed by destination QP, keeps no read-response window, so a response to a later read that comes first is not flagged (review case Q2). In release 1.0, after a change of a partition's QP_BASE and after a port reset, the link's table must be cleared (review case Q3); release 1.1 answers Q3 with ECO 1 and needs no clear after a QP_BASE write, the window of finding E4 after a port reset aside (see Release 1.1 and the integration notes' QP_BASE procedure).
- Release 1.1: after a port reset the QP_BASE write's restart is owed until the other side's refresh pass ends, so that side raises no duplicate, gap or read order flag for up to one pass (about 9,600 core cycles at link rate, 1,024 idle; the top bench's `qp_base` run checks the window's end on an idle lane only), and the clear command resumes checking at once (finding E4). A write's loss summary takes a queue entry like every restart's, so two summaries offered in the next cycle can start a second loss, whose restart is owed in the same way (finding D1, kept because changing it would change every loss's restart). Path-MTU codes of the new QPs can give false flags in either order of the MTU writes, which the integration notes' procedure avoids and no bench tests (D4). Software cannot tell release 1.1 from 1.0 by a register (D9).
- Release 1.1's benches leave some cases untested: at the top no write comes with a loss already pending and no summary is dropped (the partition's `qp_base` run covers both), a full crossing buffer that drains to half full exactly at the write is not placed, the partition's timed writes follow 24 idle words, and the RTL four-state run does not judge the reset of the ECO's two registers (the routed netlist's run does).
- Release 1.1 (and the folded tree): the ECO's two registers are plain flops on no scan chain, and no mutant of the sign-off draw lands in the ECO's logic (the port bench's `qp_base` run fails on four faults planted there by hand). The router on the ECO database kept 89 spacing markers of its own between clock nets and the supply rails on M1 and M2 across the die, none at the new cells, which the sign-off command's routing and DRC checks do not find (run E1).
- Thin margins on the top: setup +14.8 ps at SS in functional mode, on a path inside the sequencer that loses 49.4 ps of skew between two of the core clock's leaf groups, and hold +1.6 ps at FF (the sign-off runs of F3, F5 and F6).
- The flow's shift hold repair and the hand-off load test still read the shift constraints with `scan_en` held at 1, so the registers behind clock gates are untimed there, since OpenSTA passes no edge through a gate whose SE is held at 1; the sign-off command and the own reports time them. In the own reports the gates' SE pins are unconstrained endpoints in shift (13 a partition, 33 at the top), which they do not report.
- Three mutants of the partition's draw survive (8, 27 and 97): one unreachable, one not observable at the pins and one whose two outcomes the interface description both allows, each by reasoning given in the Port partition testbench.
- The top's four-state runs check each of the 36 credit summaries (9 a port) for unknown bits, its fixed fields and its over-limit relation, but not against a model: which data packets go over a limit, and the limit values, depend on when each partition takes its partner's flow-control packets, which the bench does not fix.

## Release 1.0

Release 1.0 is the design at commit `0ed549d`: the RTL frozen at `891ee70`,
built by run F5's `make signoff` from a clean checkout at that commit, with
the hand-off views that `make handoff` writes from its final databases. Its
sign-off and release verdicts are given under "Status of release 1.0" above.
Release 1.0 was first named at commit `3e350c7`, on a build folder that runs
F1 to F3 had made step by step. Run F5 gave the same layouts at
`0ed549d`, which is now the release commit, and run F6 gave them again on a
new machine.

To rebuild it from a clean checkout, run `make release-1.0
PORT_THREADS=8 TOP_THREADS=4 TOP_ROUTE_THREADS=12 THREADS=6`, which checks out
`0ed549d` in `build/releases/1.0` and runs these there:

```sh
make signoff PORT_THREADS=8 TOP_THREADS=4 TOP_ROUTE_THREADS=12 THREADS=6
make release THREADS=6
```

The partition is built on eight threads and the top on four, with detailed
routing on twelve; a flow step repeats exactly only at the same count.
`THREADS` sets the sign-off runs' and own checks' count, which does not change
a layout. `make signoff` records both levels' figures in `runs/signoff.csv`;
if that file changes, commit it, and `make release` then runs the sign-off
command with its release bars on both levels, comparing each level's figures
with the record. Run `make release` with the default `BUILD` folder: the
sign-off command takes the partition's own run from `build/signoff` in the
folder that it runs from, so a top release run pointed at another build
folder fails its levels and record checks (run V1). In run F5, on an otherwise idle machine with 15 cores, the
partition took 46 minutes from synthesis to its views and the top 74 minutes
from its synthesized netlist to GDS (detailed routing 33 minutes), the top's whole
sign-off run 37 minutes, and the whole `make signoff` 2 hours 37 minutes.
Run F5's release runs were made by hand with the commands of `make release`,
the partition's on four threads (15 minutes) and the top's on eight (28
minutes). Run F6 took 44 minutes for the partition, 75 for the top and 2
hours 35 minutes in all. On a loaded machine the same steps took about twice
as long (run F4).

`make handoff` names the run in its manifest from `HANDOFF_PORT_RUN` and
`HANDOFF_TOP_RUN`, which are `unnamed` unless given on the command line of
`make signoff` or `make handoff`; every row gives the commit. Run F5's
manifest was written again with both set to `F5`; run F6 gave
`HANDOFF_PORT_RUN=F6 HANDOFF_TOP_RUN=F6` to `make signoff`.

## Release 1.1 (ECO 1)

Release 1.1 is release 1.0 with ECO 1, which makes a QP_BASE write restart
the partition's summary writer, so that the top's table needs no clear after
a QP_BASE write or a port reset (review case Q3). Each write sends a loss
summary placed exactly between the summaries of the old base and those of
the new one; see the summary writer in the
[specification](doc/spec/port_backend.rst) and the QP_BASE procedure in the
[integration notes](doc/integration.rst). Release 1.0's RTL, benches and
scripts are unchanged, and `make signoff` still builds release 1.0. The ECO
was made as the specification asks for a change after a release, and at
commit `3021cd9`:

- the RTL and bench changes are patches in `eco/`, which `make eco1-copy`
  applies to a copy of the sources in `build/eco1/src`;
- `flow/rltc_port/eco1.tcl` adds the change to release 1.0's routed
  partition: two registers and six gates next to their loads, no placed cell
  moved, only the touched nets routed again, the filler cells put back, and
  the views written again with the LEF equal to release 1.0's;
- the top's own layout is release 1.0's, and its GDS is merged again with
  the ECO partition's GDS;
- `signoff/rltc_port_eco1.toml` and `signoff/rltc_top_eco1.toml` include the
  same locked limits, with a frozen table against release 1.0's databases
  and the goals of the ECO (at most 8 cells added and none moved in the
  partition, none added at the top).

Release 1.1 is the design at commit `3021cd9`, and both of its levels are
signed off. Run E3 built both releases by one `make signoff-releases` from a
fresh clone with an empty build folder at that commit, on a machine that held
no earlier build folder, with no step made by hand, in 3 hours 58 minutes:
release 1.0's `make signoff` in 2 hours 39 minutes, then `make signoff-eco1`
in 1 hour 19 minutes, every step passing (see
[run E3](runs/E3_clean_releases.rst)). The sign-off command gave:

```text
SIGNOFF PASS rltc_port_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
SIGNOFF PASS rltc_top_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
```

in the whole runs, which recorded their figures in `runs/signoff.csv` and
left it unchanged, and, in the release runs on the same build folder
(`make release-eco1`'s commands), which compared them with that record:

```text
SIGNOFF PASS rltc_port_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
```

The release run of `rltc_top_eco1` in run E3 ended with its machine before
it gave a verdict. Run E4, the same command at the same commit on another
new machine (3 hours 42 minutes, every step passing, the same whole-run
verdicts, `runs/signoff.csv` unchanged and the same figures), made all four
release runs, and that of release 1.1's top gave:

```text
SIGNOFF PASS rltc_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults
```

(see [run E4](runs/E4_clean_releases.rst)).

Run E1 had made the ECO step by step on release 1.0's build of run F6 with
the same verdicts and figures (see [run E1](runs/E1_eco1_on_f6.rst), whose
picture shows the eight new cells in the routed partition). Run E2, the same
command as run E3 at `14f57f4`, ended with its machine before release 1.0's
sign-off runs had ended and gave no verdict.

Release 1.1's figures, from run E3 at `3021cd9` (release 1.0's figure in
brackets where the ECO changed it):

| Target (specification) | Goal | Measured | Run E3 step |
|---|---|---|---|
| Frozen layout, partition | ECO 1's goals: at most 8 cells added, none moved | 8 added, 0 removed, 0 resized, 0 moved, 93 nets rerouted; LEF equal to release 1.0's byte for byte | `port-eco1`, `port-eco1-signoff` |
| Frozen layout, top | no cell added | 0 added, removed, resized or moved, 0 nets rerouted | `top-eco1-signoff` |
| Partition throughput; drops of one QP_BASE write at link rate | at least 1.0 word a cycle; the bound that the summary writer section states | 1.0; at most 1 summary of the new base in the bench's writes (the section bounds it at 4 with data packets alone) | `port-eco1-signoff` (bench) |
| Top throughput | at least 2.0 | 2.0 | `top-eco1-signoff` (bench) |
| Setup, partition, func SS / TT / FF | no negative slack | +4.8 (+5.0) / +102.2 / +146.6 ps | `port-eco1-signoff` |
| Hold, partition, func and shift SS / TT / FF | no negative slack | +10.2 (+10.6) / +9.9 (+9.7) / +8.0 ps (func), +38.4 (+38.5) / +20.7 / +8.7 (+8.6) ps (shift) | `port-eco1-signoff` |
| Setup and hold, top | no negative slack | unchanged: setup +14.8 / +287.7 / +360.1 ps (func), hold +28.5 / +18.2 / +1.6 ps (func), +33.1 / +18.2 / +1.6 ps (shift) | `top-eco1-signoff` |
| Flat timing across the hierarchy | no negative slack | functional setup +4.8 ps at SS (+5.0, inside a partition), hold +1.6 ps at FF; capture-to-partition +578.8 ps setup at SS and +28.9 ps (+29.5) hold at FF | `eco1-flat-timing` |
| Hold buffers | under 8% (partition), 10% (top) | 728, 0.90%; 1,681, 1.79% (unchanged) | `port-eco1-hold-buffers`, `top-eco1-hold-buffers` |
| SLVT share, utilization | at most 28%; 50% routed | partition 7.86% (7.9%), 49.7%; top 11.70% | `eco1-cell-report` |
| Static IR drop, power | 0.5% partition, 1.5% top | 0.38%, 26.07 mW (26.09); top 1.01%, 192.26 mW on the workload (191.76) | both ECO sign-off runs |
| DRC, LVS, routing | no marker | passed at both levels, on the ECO partition's GDS and the top's GDS merged again with it | both ECO sign-off runs |
| Scan shift through every chain | no wrong bit | every chain of both levels; the ECO's two registers are on no chain | `port-eco1-scan-shift`, `top-eco1-scan-shift` |
| Four-state simulation after reset | no unknown control output | patched RTL and routed netlists: partition 1,101 of 1,101 summaries; top 49,400 samples, 0 unknown, 0 differences | `eco1-four-state`, `port-eco1-four-state`, `top-eco1-four-state` |
| Coverage and mutants, patched copy | 90% lines and branches; 85% of all, 70% of control | partition 99.8% / 98.8%, 28 of 30 and 19 of 20; top 98.36% / 96.12%, 30 of 30 and 20 of 20 | both ECO sign-off runs |
| Hand-off views of release 1.1 | every view loads | 20 of 20 sessions, manifest naming run E3 | `handoff-eco1`, `handoff-check-eco1` |

The clock trees are release 1.0's, with the two new registers as sinks on
the loss flag's leaf of the partition's prt_clk tree; `top-clock-tree` was
not run on release 1.1. The sign-off command's clock check passed at both
levels (partition skew 127.1 ps against release 1.0's 126.7, clock-pin slew
22.3 ps).

For release 2.0 these changes were folded into the sources, and `eco/`,
`flow/eco1.mk`, the ECO script and the ECO configurations left the tree. To
build both releases from a clean checkout, run `make release-1.1
PORT_THREADS=8 TOP_THREADS=4 TOP_ROUTE_THREADS=12 THREADS=6`, which checks
out `3021cd9` in `build/releases/1.1` and runs these there:

```sh
make signoff-releases PORT_THREADS=8 TOP_THREADS=4 TOP_ROUTE_THREADS=12 THREADS=6
make release release-eco1 THREADS=6
```

`make signoff-releases` runs release 1.0's `make signoff` unchanged and then
`make signoff-eco1`, which builds release 1.1 on its results, with a summary
of each in `build/signoff_steps/summary.tsv` and
`build/signoff_steps_eco1/summary.tsv`. `make handoff-eco1` writes release
1.1's views with their manifest in `build/handoff_eco1`, named by
`ECO1_RUN`.

## Earlier releases

`make release-1.0` and `make release-1.1` rebuild a release from its own
commit, checked out as a detached worktree under `build/releases/`, with that
commit's own make and build folder, and then run its release runs. The clone
must hold the full history. No locked files stand beside a worktree, so the
lock check there is not applicable; the locked benches are those of this
tree. Neither target has been run since the fold.

## Using the repository

Tools needed: `signoff` (the sign-off command, the only judge of sign-off), the
ASAP7 kit and OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD and OpenSTA, Yosys
with `read_slang`, Verilator, Icarus Verilog, KLayout's Python module (for the
layout picture), Python 3 and Tcl. `make model` also needs Debian's `rumur`.

| Command | What it does |
|---|---|
| `make check` | the test command that CI runs: lock, design, bench, coverage and mutants of both levels, the own scripts that need only the sources, the unit testbenches and the clock gates' fault tests, the power breakdown's test, the proofs behind the shift false paths, the partition's flow through global placement with its checks, and early sign-off of both levels |
| `make signoff PORT_THREADS=8 TOP_THREADS=4 TOP_ROUTE_THREADS=12 THREADS=6` | both levels from a clean checkout to GDS, both sign-off runs, which record their figures, and every own check, with a summary of every step in `build/signoff_steps/summary.tsv` |
| `make release` | the sign-off command's release runs of both levels against the committed figures |
| `make release-1.0`, `make release-1.1` (with the thread counts above) | an earlier release rebuilt from its own commit in a worktree under `build/releases/`, with its release runs |
| `make port-backend PORT_THREADS=8` | the partition from RTL to GDS and its hand-off views |
| `make port-signoff`, `make top-signoff` | each level's whole sign-off run |
| `make top-backend TOP_THREADS=4` | the top from RTL to GDS on the partition's views |
| `make top-route-eco` | the ECO stage alone on the routed top before its filler cells: slew, capacitance and setup on the extracted routes, mended by swapping cells to a faster flavor of the same layout |
| `make port-hold-buffers`, `make top-hold-buffers` | the hold-buffer report of each level, one mode and corner a session |
| `make top-clock-tree` | the top's clock trees on the extracted wires: insertion, skew through the hierarchy, bank lead, capture lag and clock-pin slew |
| `make port-scan-shift`, `make top-scan-shift` | a shift through every scan chain of each level's routed netlist |
| `make flat-timing`, `make cell-report` | flat timing across the hierarchy; instances, SLVT share, utilization and channels |
| `make four-state`, `make port-four-state`, `make top-four-state` | the four-state simulation of the RTL and of each level's routed netlist |
| `make power-breakdown`, `make power-breakdown-test` | each level's sign-off power by unit, class, memory duty and register group in `build/power_breakdown/`, and the test of the script on a planted case |
| `make top-floorplan-check` | the top's floorplan and routed databases against the floorplan rules |
| `make handoff`, `make handoff-check` | the hand-off views of both levels with their manifest in `build/handoff`, and every view loaded in a fresh session as the chip team loads it |
| `make top-picture-routed` | the picture above, from the routed top, with the bank clock gates marked; `TOP_PICTURE_ODB` and `TOP_PICTURE` draw another routed database into another file |
| `make port-picture` | the routed partition with its trunk clock buffers and M5 straps ([runs/rltc_port.png](runs/rltc_port.png), run W7) |
| `make model` | the Murphi models (outside CI) |
| `make unit` | the unit testbenches of both levels, with the clock gates' assertions, in CI |
| `make bank-gate-test`, `make unit-gate-test` | the bank gate checks (four-state run and checker unit bench, the MTU command term caught only by the MTU commands under traffic) and the unit tests' macro and register gate checks, each on a scratch copy of the RTL with a term left out of a gate enable, which must fail; the credit ledger's test on a copy whose held over-limit result a later packet replaces, and the header extractor's test on a copy whose expected lane count (PktLen + 1) is eleven bits wide, which only a packet with PktLen 2,047 shows; in CI |
| `make bank-duty`, `make bank-enable-timing` | each bank's gate duty over the top's workload run, and the slack of the bank gate enables' sources on a routed top |

Each own check but `top-hold-buffers` has a test target (`make flat-timing-test`
and so on) that plants a fault in a copy of its input and passes only when the
check fails on it. The
top's floorplan check runs in `make signoff` on every top build and not in CI,
because it needs the routed partition's abstract. CI runs `make -j4 check
THREADS=4`, which took 24 minutes 36 seconds at `70291d4` and 26 minutes 36 seconds at `9549053` on a fresh clone with an empty `HOME`, beside run W3 and its diagnosis sessions, 12 minutes 27 seconds at `0a4f6db` beside two layout runs, and 8 minutes 57 seconds at `17163fd` (before the fold, with the function checks of release 1.1's patched copy), from a fresh clone with an empty `HOME` beside run E2 (8 minutes 23 seconds at `18ec2be` beside run V1, 8 minutes 40 seconds at `8fbb79d`, 22 minutes at `ba33834` on a loaded machine). Build
results go to `build/`.

## Documents

- [Rosendale-LTC block specification](doc/spec.rst), with the floorplan, clocking and derived sizes.
- [Rosendale-LTC interface description](doc/interface.rst): every port and register of both levels.
- [Integration notes](doc/integration.rst): outline, clocks, budgets, resets, scan and power for the chip team.
- [Design review](doc/design_review.rst): the review findings and what covers each.
- [Port partition testbench](doc/verification/port_bench.rst) and [Top testbench](doc/verification/top_bench.rst): the test plans.
- [Runs](runs/README.rst): the table of runs and a record of each run that decided something.
