# Zebulonite-RTR

Zebulonite-RTR is the readout router of a vertex-detector concentrator chip in IHP SG13G2. It takes sixteen pixel
front-end uplinks, descrambles them, drops packets outside a programmed time-bin window, queues the rest by output
stream in sixteen two-port SRAMs, merges them oldest time bin first and packs them into fixed 16-word frames on four
output streams. A 140 MHz core clock is divided on the block into a 70 MHz link clock and a 35 MHz bin clock. The block
is built as four placements of one hardened link partition (`zrtr_link`) under a top (`zrtr_top`).

![Routed top: four partitions along the south edge, the top's logic in the north band](doc/images/zrtr_top_final.png)

The picture is drawn by `make picture PICTURE_ODB=build/zrtr_top/results/ihp-sg13g2/zrtr_top/eco/6_final.odb PICTURE=doc/images/zrtr_top_final.png`
from trial E49b's final top (instance boxes only); `doc/images/zrtr_link_final.png` shows trial E49's final
partition (830 by 1,236.06 um) the same way, drawn with `PICTURE_ODB` set to its `eco/6_final.odb`. Runs are
recorded in `runs/`, and the release in `doc/release.rst`.

**Status: both levels give SIGNOFF PASS in `signoff run --record` on trial E49's partition and trial E49b's top,
which were laid out partly outside make.** No `make signoff` has yet run through on the present RTL (commit 06abb79:
five-cycle prefetch loop, `PREFETCH_DEPTH` 3, a third reset stage), so the release is not made (`release_records`):

- partition (`zrtr_link`), trial E49: trial E48's database (release trial R15's make run of commit 06abb79 to its
  first held ECO round, then held rounds 2 to 6 outside make) and the pop loop round of commit 90b3a0b, outside make.
  That round repairs the loop's ports against the top's pin load and tighter budgets. `signoff run --record` gives
  SIGNOFF PASS (28 checks, the die-area goal of at most 1,026,000 um2 met at 1,025,930 um2). Setup is +0.132 ns and
  hold +0.022 ns, with 16,872 logic cells and 34.80 mW. The project's partition checks pass (clock report, scan
  shift through 4 chains of 731 flip-flops, floorplan and scan settings, four-state reset);
- top (`zrtr_top`), trial E49b: trial E48's base top (by make on E48's partition views), its ECO by the rules of
  commit 90b3a0b on E49's views, then three rounds of the fix stage of commit 4c042d7 that keep every unchanged wire,
  and a route of two nets that those rounds' pin swaps had left open (commit 1e79f21 makes the ECO route them in
  the round), all outside make (`runs/relayout`). `signoff run --record` gives SIGNOFF PASS (29 checks). Setup is
  +0.097 ns on the pop loop, where trial E48 missed by 0.126 ns, and hold +0.068 ns. Flat timing misses by 0.057 ns
  at a reference register of the global merge (`flat_timing`), and the clock report misses 6 targets under OCV
  (`top_clock_window`);
- release trial R16, a clean clone of commit c22b4cb by `make signoff` on 6 pinned threads, repeated release trial
  R15's base route byte for byte and E48's held rounds round for round up to E48's fifth (`runs/relayout`);
- release trial R17, a clean clone of commit c7c9aaa by `make` on 10 pinned threads, built the partition through
  its pop loop round. Its `signoff run` gives SIGNOFF PASS (29 checks; setup +0.131 ns, hold +0.033 ns), and the
  project's partition checks pass. Its held rounds are not E48's, since commit 1e79f21 routes the nets of swapped
  pins in every round, and it needed all six. Its top, by `make` on R17's views, passed its global route without
  overflow and its ECO round along the guides (setup +0.053 ns by the fix stage's extraction), and was stopped in its
  fix rounds, unsigned, to land this work (`runs/relayout`);
- release trial R18, a clean clone of commit 223a2bf by `make` on 10 pinned threads, built both levels with the
  partitions' clock pins balanced both ways (`flow/zrtr_top/clock_pins.tcl`). Its partition repeats R17's round for
  round and gives SIGNOFF PASS with R17's figures. Its top, by `make link-abstract top-eco` on R18's views, gives
  SIGNOFF FAIL: its other 28 checks pass (setup +0.110 ns, hold +0.093 ns), and `electrical` finds one clock
  buffer output that drives 10 inputs against the fanout limit of 8, where the tree stage hung six leaf copies
  beside its four leaves (`top_leaf_split_fanout`).
  Its clock report misses 8 targets, and is worse than trial E48's accepted miss in most of them: the latest
  late arrival is 5.387 ns and the per-ratio skews, met in E49b, are 0.761 to 0.934 ns (`top_clock_window`). Flat
  timing misses setup by 0.071 ns and fast hold by 0.118 ns (`flat_timing`) (`runs/relayout`);
- RTL simulation: top bench 12 of 12 runs and partition bench 8 of 8 at commit aeb1cf3, top mutants 100% and 95%
  (`signoff run --only bench,mutants`), and the same in E49's and E49b's `signoff run`.

Every open item is in `signoff/pending`, weaknesses and checks not run included. On the present RTL the main ones are
`release_records`, the clock window under OCV (`top_clock_window`), flat timing (`flat_timing`) and the fanout of a
leaf driver of the top's tree (`top_leaf_split_fanout`).

The last `make signoff` that passed at both levels is release trial R3 (commit 6d24bf4, runs L17 and T17), whose
figures `doc/release.rst` keeps. The table below gives each figure with its commit and run: figures of the present
RTL name commit 06abb79 or later, and figures of trial R14 are those of the previous RTL and layout (depth 2, the
six-cycle loop, two reset stages).

## Targets and results

Figures of `signoff run` are from its run on the named run's final database; the others from the project's scripts
on the same databases, unless the row names another stage. In trial R14 the partition's databases were made at commit 5eddd9f and the top's at commit
871cdd4 (on R14's partition), and `make signoff` ran at commit 9e03548, which changed only `runs/`; "871cdd4/9e03548"
names a figure of the top or of both levels together, "5eddd9f" one of the partition alone. "E49" names trial
E49's partition (trial E48's, through the pop loop round of commit 90b3a0b outside make) with its `signoff run
--record` at commit e1a679a and the project's partition checks at commit d1e5458; "E49b" names the top built on it, with its
`signoff run --record` and the project's checks at commit 1e79f21 (`runs/relayout`). "E48" names the layout before
the pop loop round (`runs/relayout`). "R17" names the partition built by `make` from a clean clone of commit c7c9aaa,
its `signoff run` and the project's partition checks on it. "R18" names both levels built by `make` from a clean
clone of commit 223a2bf, their `signoff run --record` and the project's checks on them.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Stream rate, saturated | at least 875 per 1000 core cycles | 875 | aeb1cf3 and 6daf7af, `signoff run --only bench` (testbench run `workload`); the same in E49b's `signoff run` |
| Uncontended latency | at most 24 core cycles | 18 | aeb1cf3 and 6daf7af, `signoff run --only bench` (testbench run `latency`); the same in E49b's `signoff run` |
| Partition size | about 15,000 cells | **16,872 logic cells (18,731 with buffers) at `PREFETCH_DEPTH` 3, over the estimate** (E49, `signoff run`); 14,545 logic cells at depth 2 (5eddd9f, trial R14, `signoff run`) | as given |
| Top size, own logic | about 13,000 cells | **14,750 logic cells (16,523 with buffers), over the estimate**; 82,238 logic cells at all levels (the top's and four partitions', against about 73,000) | E49b, `signoff run` |
| Partition utilization at start | 54% | 53.8% (314,668 um2 over 584,507 um2) | 06abb79, trial R15, floorplan log |
| Channels between partitions | at most 40 um | 39.76 um, no cells in them | E49b, `make outline-report` |
| Outline | about twice as wide as tall; die-area goals | 3,480 by 1,600 um (2.17 to 1, the top's goals met); partitions 830 by 1,236.06 um (1,025,930 um2, goal of at most 1,026,000 met) | E49b, `make outline-report`; E49, `signoff run` |
| Global route | no overflow | partition 0 (06abb79, trials R15 and R16; c7c9aaa, R17; 223a2bf, R18); top 0 (E48's base, which E49b keeps; R17's base top on R17's views; R18's on R18's views; trial E46 at commit e2b2d91 overflowed by 10 before the top's own adjustment of commit 5f8f231) | flow logs `5_1_grt` |
| Partition setup, slow corner | met | +0.132 ns; typical +0.458, fast +0.642 ns (E49, `signoff run`); by make +0.131 ns, typical +0.457, fast +0.642 ns (R17, `signoff run`); +0.121 ns before the pop loop round (E48) | as given |
| Partition hold | met | +0.022 ns at the fast corner (`scan_in[3]` to a scan input), +0.109 ns slow, +0.131 ns typical; shift mode +0.050 ns fast (E49, `signoff run`); by make +0.033 ns fast, +0.116 ns slow, shift +0.052 ns (R17, `signoff run`); trial E47 missed by 0.075 ns at an SRAM data input (`runs/relayout`) | as given |
| Top setup, slow corner | met | +0.097 ns (the pop loop, `u_link0` to `u_link0`); typical +1.400, fast +1.885 ns (E49b, `signoff run`); by make +0.110 ns, typical +1.656, fast +1.999 ns (R18, `signoff run`, whose verdict is SIGNOFF FAIL on one fanout); trial E48 -0.126 ns on the loop, trial E49 (one full-route ECO round) -0.038 ns at a reference register, release trial R14 -0.023 ns (`runs/relayout`) | as given |
| Top hold | met | +0.068 ns (fast corner), +0.078 ns (typical), +0.109 ns (slow); shift mode +0.122 ns (fast) (E49b, `signoff run`); by make +0.093 ns fast, +0.100 ns typical, +0.149 ns slow, shift +0.099 ns fast (R18, `signoff run`) | as given |
| Slew and capacitance | within the library limits | none over at either level (E49 and E49b, `signoff run`; R18 likewise, but one clock buffer output of R18's top drives 10 inputs against the fanout limit of 8, `top_leaf_split_fanout`); E49's top had two antenna diode pins at 2.63 and 2.558 ns against 2.507, and E49b's second fix round one buffer at 300.8 fF against 300 (`runs/relayout`) | as given |
| Clock slew | at most 150 ps (typical) | partition 53.7 ps, top 50.3 ps (E49 and E49b, `signoff run`); partition 54.8 ps, top 53.6 ps (R18, `signoff run`) | as given |
| Insertion delay | 4.2 to 5.1 ns at the slow corner with OCV (early arrival at least 4.2, late at most 5.1) | **missed**: clk_core 4.247 to 5.266, clk_link 4.270 to 5.363, clk_bin 4.443 to 5.387 ns (R18); E49b 4.225 to 5.234, 4.177 to 5.453, 4.290 to 5.487 ns; trial E48, the accepted miss, 4.220 to 5.140, 4.171 to 5.175, 4.288 to 5.229 ns | R18, E49b and E48, `make clock-report-top` |
| Skew within each clock | at most 0.7 ns, late to early less the common path's pessimism | **missed at the top**: clk_core 0.806, clk_link 0.836 ns, clk_bin 0.660 ns met (R18); E49b 0.757, 1.066, 0.986 ns; E48 0.710, 0.794, 0.730 ns (`make clock-report-top`); the partition alone 0.458, 0.643 and 0.035 ns (R17 and R18), 0.459, 0.614 and 0.035 ns (E49) (`make clock-report-link`) | as given |
| Skew per ratio | at most 0.7 ns, judged the same way | **missed at the top in R18**: core/link 0.761, core/bin 0.934, link/bin 0.865 ns; E49b 0.684, 0.680, 0.696 ns, met; E48 0.703, 0.583, 0.742 ns (`make clock-report-top`); the partition alone 0.438, 0.449 and 0.465 ns (R17 and R18), 0.446, 0.447 and 0.470 ns (E49) (`make clock-report-link`) | as given |
| Partition clock pins | within 0.1 ns of each other | at most 0.057 ns (u_link2) in R18; 0.054 ns (u_link3) in E49b | R18 and E49b, `make clock-report-top` |
| SRAM clock lead | at most 0.3 ns | 0.127 ns at the top's 16 SRAMs and in the partition alone | R18 and E49b, `make clock-report-top`; R18 and E49, `clock-report-link` |
| Flat timing across the hierarchy | met | **R18: slow func -0.071 ns** (`u_link3` to `u_link0`, global merge candidates) **and fast hold -0.118 ns** (inside `u_link1`, into an SRAM's data input), **missed**; E49b: **slow func -0.057 ns, missed** (`u_reset_control.phase[1]` to `g_stream[2].u_merge.reference[7]`, which the sign-off reads at +0.154 ns; the pop loop +0.029 ns); hold +0.097 ns slow, +0.043 ns fast; shift mode met | R18 and E49b, `make flat-timing` |
| Static IR drop | 2.0% partition, 1.0% top | partition 0.088% (1.06 mV); top 0.129% (1.55 mV) (E49 and E49b, `signoff run`); partition 0.082% (0.98 mV), top 0.139% (1.67 mV) (R18, `signoff run`) | as given |
| Power, typical corner, workload | reported | partition 34.80 mW, whole block 160.65 mW (E49 and E49b, `signoff run`); partition 34.83 mW, whole block 160.51 mW (R18, `signoff run`) | as given |
| DRC | clean | clean at both levels (E49 and E49b, and R18, `signoff run`); density not checked, see the open list | as given |
| LVS | clean | clean at both levels (E49 and E49b, and R18, `signoff run`) | as given |
| Antenna | no violation | none at either level (E49 and E49b, and R18, `signoff run`; the partitions' inputs are not checked at the top, see the open list) | as given |
| Four-state reset | no unknown control output | pass, 613 cycles (Icarus, generic-gate netlist synthesized from the RTL of commit 06abb79) | e2b2d91, `make xreset` in the working folder; the same in E49's folder and in R18's clone |
| Scan shift | every chain shifts | partition 4 chains of 731 (2,924 flip-flops), top 4 chains (1,987 flip-flops) | E49 and E49b, and R18, `make scan-shift-link scan-shift-top` |
| Testbench coverage | 90% lines and branches | top bench 100% lines (405 of 405) and 100% branches (154 of 154); partition bench 100% and 100% | E49 and E49b, `signoff run` |
| Mutants | 85% and 70% | top bench 100% and 95% (1 survivor, the formatter's `slot_enable` stuck at 1, argued equivalent; aeb1cf3, `signoff run --only mutants`, and the same in E49b's `signoff run`); partition's bench 93.3% and 100% (2 survivors, both argued equivalent: a prefetch entry never reset, and `u_prefetch.head[1]` stuck at 0 at the adder in `index + 1`, new at depth 3, whose sum is not used when that bit is 1; E48, `signoff run`, and passing in E49's) | as given |

In trial E49b, as in trials R14 and R3, the top's own logic is over its 13,000-cell estimate, mostly the 64 status counters.
`PREFETCH_DEPTH` sizes only the partitions. At 3, the smallest depth whose five-cycle loop keeps up with one link,
the partition's synthesis is above its planned 15,000 cells (16,872 logic cells, E49), and its outline at 54%
utilization is 1,236.06 um tall against the planned 1,290 um (commit 06abb79, `flow/zrtr_link/config.mk`); the die
keeps its planned 3,480 by 1,600 um (E49b, `make outline-report`), which leaves the top a band of about 348 um.

The ECO stage of runs L13 to L15 and T10 to T11 (commits 8492ca5 to 0b5a73b) routed every signal net again, because the installed detailed router
cannot route only the nets that an ECO changes on a routed database (`runs/eco_incremental`, trials E1 to E7; at the
top trial E9 on the route code of b8e588e), and each new route moved the paths that its repair had met by 0.3 to 0.5 ns
at the partition (runs L13 to L15, commits 8492ca5 to 0b5a73b) and 0.64 to 1.3 ns at the top (run T11 of 0b5a73b, run T14 of 04dbefb). The held route (trial E8, then run L16 of c420de9) routes the changed nets in a session where every other
wire is fixed shapes and copies them back, and the partition's remaining setup miss closed with it; at the top it has
not converged (runs T12 of c420de9 to T15 of b8e588e). Since commit 0789383 the top repairs on the global route's parasitics, so that its
base route meets setup (+0.091 ns on the base route of runs T15 and T16, made with the flow of commit 0789383), and since commit b8e588e its ECO leaves out the resizer's
`repair_design`, whose estimated buffers had left the datapath reset at -0.354 ns in trial E12 (on run T15's base, commit b8e588e), and routes every signal
net again along the base route's guides; since commit fbeb28b it also balances the partitions' clock pins on the
extracted wires and repairs setup to a 0.25 ns margin by sizing only, since the route along the guides moved weakly
driven paths by up to 0.18 ns (trial E14 on run T15's base, commit b8e588e, `runs/closure_fifth`).

## Using the repository

The test command, which CI runs through `.ci/run`, is

    make check

It runs the testbench, coverage and mutants through `signoff`, the partition's flow through detailed placement, the
floorplan check, and the early sign-off of both levels (10 min 15 s on 6 cores from a clean clone of commit e32b7de, empty HOME). Other targets:

| Target | Result |
|---|---|
| `make cases` | regenerates `tests/cases` from the reference model |
| `make link-synth`, `link-floorplan`, `link-place` | partition flow stages, in `build/zrtr_link` |
| `make link-rc-fit` | the routing layers' resistance and capacitance per um fitted to the kit's extraction of the partition's base route (`scripts/rc_fit.py`, in `build/zrtr_link/rc_fit`); `flow/common/layer_rc.tcl` carries the fit of release trial R10's base route (`runs/rc_fit`) |
| `make link-abstract` | the partition's LEF and one Liberty per corner, in `build/zrtr_link_views` |
| `make top-synth`, `top-floorplan`, `top-place` | top flow stages, in `build/zrtr_top` |
| `make top-cts`, `top-grt`, `top-route`, `top-final` | later top stages |
| `make link-eco`, `top-eco` | the ECO stage on each level's routed database: repair against its extracted layout. At the partition, two rounds with a new route of every signal net, three held rounds and up to three more while a check of the last round's route on its own extraction reads a miss, then the pop loop round (`flow/zrtr_link/eco_loop.tcl`) with its own check and up to three more rounds. At the top, one round routed again along the base route's guides (variant `eco_route`; `TOP_ECO_KEEP=none` for a new global route, `TOP_ECO_ROUTE=held` for the held route), then three rounds that size to a 0.1 ns margin and route only the nets they change, every other wire kept. The result is the level's final database |
| `make clock-report-link`, `clock-report-top`, `outline-report`, `flat-timing`, `scan-shift-link`, `scan-shift-top`, `xreset` | the project's own checks on built databases |
| `make views`, `handoff-reports` | the hand-off views of both levels and their reports, in `build/views` (`doc/integration.rst`) |
| `make signoff` | every level to GDS through its ECO stage, `signoff run` of both, the project's own checks, then the views; it stops at a SIGNOFF FAIL, after which `make floorplan-check scan-shift-link scan-shift-top xreset flat-timing clock-report-link clock-report-top outline-report views handoff-reports` runs the rest (as in trial R14; `flat-timing` fails on negative slack in any corner and mode, and `clock-report-*` on any clock target missed, so add `-k` to run them all) |
| `make model` | the Murphi models (outside CI) |
| `make picture` | the layout picture above |

A stage is redone only when the content of its inputs changes.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and OpenROAD-flow-scripts with the
ihp-sg13g2 platform, OpenROAD, Yosys (with `read_slang`), Verilator, Icarus Verilog, KLayout, Python 3 and, for
`make model`, rumur. Only SIGNOFF PASS from `signoff` counts as signed off.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/cases/` | self-checking testbench and the cases generated by `model/make_cases.py` |
| `model/` | Python reference model and Murphi models |
| `constraints/` | SDC by level and mode |
| `flow/`, `mk/` | flow configuration and hook scripts, make rules |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and the open items |
| `doc/` | specification, interface, design review, integration notes, release note |
| `runs/` | run table and records |
