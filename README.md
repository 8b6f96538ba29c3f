# Zebulonite-RTR

Zebulonite-RTR is the readout router of a vertex-detector concentrator chip in IHP SG13G2. It takes sixteen pixel
front-end uplinks, descrambles them, drops packets outside a programmed time-bin window, queues the rest by output
stream in sixteen two-port SRAMs, merges them oldest time bin first and packs them into fixed 16-word frames on four
output streams. A 140 MHz core clock is divided on the block into a 70 MHz link clock and a 35 MHz bin clock. The block
is built as four placements of one hardened link partition (`zrtr_link`) under a top (`zrtr_top`).

![Routed top: four partitions along the south edge, the top's logic in the north band](doc/images/zrtr_top_final.png)

The picture is drawn by `make picture PICTURE_ODB=build/zrtr_top/results/ihp-sg13g2/zrtr_top/eco/6_final.odb PICTURE=doc/images/zrtr_top_final.png`
from trial E48's final top (the top's flow by make in E48's folder at commit c22b4cb, its ECO at commit 332a62e,
instance boxes only), whose partitions are 1,236.06 um tall; `doc/images/zrtr_link_final.png` shows trial E48's final
partition (830 by 1,236.06 um) the same way, drawn with `PICTURE_ODB` set to its `eco/6_final.odb`. Runs are recorded in `runs/`, and the release in `doc/release.rst`.

**Status: not signed off.** Commit 06abb79 changed the RTL. The prefetch loop takes five core cycles instead of
six, and `PREFETCH_DEPTH` is 3, so that one link at full rate keeps up with its stream. Each reset synchronizer ends
in a third stage without a clear (`runs/relayout`). The partition's outline follows at 54% starting utilization, 830
by 1,236.06 um. That is over the die-area goal set for depth 2: 1,025,930 against 926,000 um2 (`signoff/pending`).
No `make signoff` has yet run through on this RTL at both levels:

- partition (`zrtr_link`): trial E48's `signoff run --record` gives SIGNOFF OPEN. All 27 checks pass, and only the
  outline goal is open. Setup is +0.121 ns and hold +0.025 ns (fast corner), with 16,872 logic cells, 34.78 mW, DRC,
  LVS, antenna and IR clean, and 16 of 16 gate-level runs passing. The project's clock report meets every partition
  target (skews 0.457, 0.612 and 0.034 ns, per ratio at most 0.466 ns, SRAM lead 0.127 ns). Scan shift passes
  (4 chains of 731 flip-flops), as do the floorplan and scan settings check and the four-state reset simulation. E48
  is release trial R15's layout (a clean clone of commit 06abb79, by make, to its first held ECO round) taken outside
  make through the second and third held rounds (trial E47). It then ran held rounds 4 to 6, each after a check
  session that times the last round's route on its own extraction (commits 775b0c5 and c22b4cb, `runs/relayout`).
  E47's sign-off had missed hold by 0.075 ns at an SRAM data input. Its last round had put a buffer ahead of the
  SRAM's clock pin and timed it without its wire, and the check read that miss. `runs/signoff.csv`'s partition rows
  are E48's;
- top (`zrtr_top`): trial E48's top gives SIGNOFF FAIL. It was built by make in E48's folder on E48's partition
  views (flow of commit c22b4cb, its ECO at commit 332a62e, 6 pinned threads), and its global route has no overflow.
  Setup misses by 0.126 ns at 2 endpoints on the pop loop (`top_setup`). Hold is +0.073 ns, and DRC, LVS, antenna,
  IR, electrical, gate-level runs (24 of 24) and mutants pass. The crossings check failed on a naming error in the
  configuration, which commit aad8d1a corrects (`signoff run --only crossings` then passes on the same top). Flat
  timing misses by 0.150 ns on the same loop. The project's clock report misses 8 targets under OCV, by 0.003 to
  0.129 ns (`top_clock_window`). Scan shift, the outline report, views and hand-off reports pass or are written;
- release trial R16, a clean clone of commit c22b4cb by `make signoff` on 6 pinned threads, repeated release trial
  R15's base route byte for byte. Its held rounds read as E47's and E48's, round for round, up to E48's fifth round,
  the last that commit c22b4cb allows (commit 192d346 allows the sixth). It was stopped in its top's clock tree
  (`runs/relayout`);
- RTL simulation: top bench 12 of 12 runs and partition bench 8 of 8 at commit aeb1cf3, top mutants 100% and 95%
  (`signoff run --only bench,mutants`), and the top bench 12 of 12 again at commit 6daf7af. The new runs `rate` and
  `reset_cycles` fail on the RTL before commit 06abb79 and pass on it.

Every open item is in `signoff/pending`, weaknesses and checks not run included. On the present RTL the main ones are `release_records`, the partition's
outline goal (`zrtr_link:goals:die_area_um2`), the clock window under OCV (`top_clock_window`), the top's setup and
flat timing (`top_setup`, `flat_timing`).

The last `make signoff` that passed at both levels is release trial R3 (commit 6d24bf4, runs L17 and T17), whose
figures `doc/release.rst` keeps. The table below gives each figure with its commit and run: figures of the present
RTL name commit 06abb79 or later, and figures of trial R14 are those of the previous RTL and layout (depth 2, the
six-cycle loop, two reset stages).

## Targets and results

Figures of `signoff run` are from its run on the named run's final database; the others from the project's scripts
on the same databases, unless the row names another stage. In trial R14 the partition's databases were made at commit 5eddd9f and the top's at commit
871cdd4 (on R14's partition), and `make signoff` ran at commit 9e03548, which changed only `runs/`; "871cdd4/9e03548"
names a figure of the top or of both levels together, "5eddd9f" one of the partition alone. "E48" names trial E48's
partition: release trial R15's layout of commit 06abb79, its second and third held rounds run outside make with the
ECO settings of commit 898f5f8 (trial E47), then held rounds 4 to 6 with the checks of commit c22b4cb outside make,
and `signoff run --record` and the project's partition checks at commit c22b4cb in E48's folder. For a top figure it
names E48's top, built by make in that folder on E48's partition views (its ECO at commit 332a62e), with its
`signoff run --record` and the project's checks at commit 332a62e (`runs/relayout`).

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Stream rate, saturated | at least 875 per 1000 core cycles | 875 | aeb1cf3 and 6daf7af, `signoff run --only bench` (testbench run `workload`); the same in E48's `signoff run` |
| Uncontended latency | at most 24 core cycles | 18 | aeb1cf3 and 6daf7af, `signoff run --only bench` (testbench run `latency`); the same in E48's `signoff run` |
| Partition size | about 15,000 cells | **16,872 logic cells (18,731 with buffers) at `PREFETCH_DEPTH` 3, over the estimate** (E48, `signoff run`); 14,545 logic cells at depth 2 (5eddd9f, trial R14, `signoff run`) | as given |
| Top size, own logic | about 13,000 cells | **14,750 logic cells (16,523 with buffers), over the estimate**; 82,238 logic cells at all levels (the top's and four partitions', against about 73,000) | E48, `signoff run` |
| Partition utilization at start | 54% | 53.8% (314,668 um2 over 584,507 um2) | 06abb79, trial R15, floorplan log |
| Channels between partitions | at most 40 um | 39.76 um, no cells in them | E48, `make outline-report` |
| Outline | about twice as wide as tall; die-area goals | 3,480 by 1,600 um (2.17 to 1, the top's goals met); partitions 830 by 1,236.06 um (1,025,930 um2, **goal of at most 926,000 missed**, set for depth 2) | E48, `make outline-report` and `signoff run`; the outline from 06abb79, `flow/zrtr_link/config.mk` |
| Global route | no overflow | partition 0 (06abb79, trials R15 and R16); top 0 (E48; trial E46 at commit e2b2d91 overflowed by 10 before the top's own adjustment of commit 5f8f231) | flow logs `5_1_grt` |
| Partition setup, slow corner | met | +0.121 ns; typical +0.888, fast +1.329 ns (E48, `signoff run`); previous layout +0.102 ns (5eddd9f, trial R14, `signoff run` in `make signoff`) | as given |
| Partition hold | met | +0.025 ns at the fast corner (`scan_in[3]` to a scan input), +0.109 ns slow, +0.132 ns typical; shift mode +0.050 ns fast (E48, `signoff run`); trial E47 missed by 0.075 ns at an SRAM data input (`runs/relayout`); previous layout +0.051 ns (5eddd9f, trial R14) | as given |
| Top setup, slow corner | met | **-0.126 ns, missed** (2 endpoints, the pop loop `u_link0/cand_packet[26]` to `u_link0/cand_pop[0]` through the partition's view); typical +1.364, fast +1.879 ns; recovery +1.319 ns (E48, `signoff run`); previous layout -0.023 ns (871cdd4/9e03548, trial R14) | as given |
| Top hold | met | +0.073 ns (fast corner), +0.115 ns (typical), +0.225 ns (slow); shift mode +0.121 ns (fast) (E48, `signoff run`) | as given |
| Slew and capacitance | within the library limits | none over at either level: partition worst capacitance 297.2 fF against 300, slew 0.583 ns against 0.595 at an SRAM input; top worst capacitance 295.6 fF, slew 2.486 ns against 2.507 on an antenna diode (E48, `signoff run`) | as given |
| Clock slew | at most 150 ps (typical) | partition 49.4 ps, top 49.3 ps (E48, `signoff run`) | as given |
| Insertion delay | 4.2 to 5.1 ns at the slow corner with OCV (early arrival at least 4.2, late at most 5.1) | **missed**: clk_core 4.220 to 5.140, clk_link 4.171 to 5.175, clk_bin 4.288 to 5.229 ns | E48, `make clock-report-top` |
| Skew within each clock | at most 0.7 ns, late to early less the common path's pessimism | **missed at the top**: clk_core 0.710, clk_link 0.794, clk_bin 0.730 ns (`make clock-report-top`); the partition alone 0.457, 0.612 and 0.034 ns (`make clock-report-link`) | E48 |
| Skew per ratio | at most 0.7 ns, judged the same way | top core/link **0.703, missed**, core/bin 0.583, link/bin **0.742, missed** (`make clock-report-top`); the partition alone 0.447, 0.443 and 0.466 ns (`make clock-report-link`) | E48 |
| Partition clock pins | within 0.1 ns of each other | at most 0.092 ns (u_link1) | E48, `make clock-report-top` |
| SRAM clock lead | at most 0.3 ns | 0.127 ns at the top's 16 SRAMs and in the partition alone | E48, `make clock-report-top` and `clock-report-link` |
| Flat timing across the hierarchy | met | **slow func -0.150 ns, missed** (the pop loop); hold +0.096 ns slow, +0.043 ns fast; shift mode met | E48, `make flat-timing` |
| Static IR drop | 2.0% partition, 1.0% top | partition 0.088% (1.06 mV); top 0.128% on VSS (1.54 mV), 0.114% on VDD (E48, `signoff run`) | as given |
| Power, typical corner, workload | reported | partition 34.78 mW, whole block 160.55 mW (E48, `signoff run`) | as given |
| DRC | clean | clean at both levels (E48, `signoff run`); density not checked, see the open list | as given |
| LVS | clean | clean at both levels (E48, `signoff run`) | as given |
| Antenna | no violation | none at either level (E48, `signoff run`; the partitions' inputs are not checked at the top, see the open list) | as given |
| Four-state reset | no unknown control output | pass, 613 cycles (Icarus, generic-gate netlist synthesized from the RTL of commit 06abb79) | e2b2d91, `make xreset` in the working folder; the same at c22b4cb in E48's folder |
| Scan shift | every chain shifts | partition 4 chains of 731 (2,924 flip-flops), top 4 chains (1,987 flip-flops) | E48, `make scan-shift-link scan-shift-top` |
| Testbench coverage | 90% lines and branches | top bench 100% lines (405 of 405) and 100% branches (154 of 154); partition bench 100% and 100% | E48, `signoff run` |
| Mutants | 85% and 70% | top bench 100% and 95% (1 survivor, the formatter's `slot_enable` stuck at 1, argued equivalent; aeb1cf3, `signoff run --only mutants`, and the same in E48's `signoff run`); partition's bench 93.3% and 100% (2 survivors, both argued equivalent: a prefetch entry never reset, and `u_prefetch.head[1]` stuck at 0 at the adder in `index + 1`, new at depth 3, whose sum is not used when that bit is 1; E48, `signoff run`) | as given |

In trial E48, as in trials R14 and R3, the top's own logic is over its 13,000-cell estimate, mostly the 64 status counters.
`PREFETCH_DEPTH` sizes only the partitions. At 3, the smallest depth whose five-cycle loop keeps up with one link,
the partition's synthesis is above its planned 15,000 cells (16,872 logic cells, E48), and its outline at 54%
utilization is 1,236.06 um tall against the planned 1,290 um (commit 06abb79, `flow/zrtr_link/config.mk`); the die
keeps its planned 3,480 by 1,600 um (E48, `make outline-report`), which leaves the top a band of about 348 um.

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
floorplan check, and the early sign-off of both levels (17 min 36 s on 5 cores from a clean clone of commit 144b31c, beside a sign-off run). Other targets:

| Target | Result |
|---|---|
| `make cases` | regenerates `tests/cases` from the reference model |
| `make link-synth`, `link-floorplan`, `link-place` | partition flow stages, in `build/zrtr_link` |
| `make link-rc-fit` | the routing layers' resistance and capacitance per um fitted to the kit's extraction of the partition's base route (`scripts/rc_fit.py`, in `build/zrtr_link/rc_fit`); `flow/common/layer_rc.tcl` carries the fit of release trial R10's base route (`runs/rc_fit`) |
| `make link-abstract` | the partition's LEF and one Liberty per corner, in `build/zrtr_link_views` |
| `make top-synth`, `top-floorplan`, `top-place` | top flow stages, in `build/zrtr_top` |
| `make top-cts`, `top-grt`, `top-route`, `top-final` | later top stages |
| `make link-eco`, `top-eco` | the ECO stage on each level's routed database: repair against its extracted layout, at the partition in two rounds with a new route of every signal net and then three held rounds and up to three more while a check of the last round's route on its own extraction reads a miss, at the top in one round routed again along the base route's guides (`TOP_ECO_KEEP=none` for a new global route, as run T14 was made; `TOP_ECO_ROUTE=held` for the held route; `TOP_ECO_KEEP=wires ECO_EXTRACT_APART=1 ECO_ROUTE_RETRIES=2` routes only the changed nets and keeps every other wire, as trial E17 in `runs/eco_incremental`, not yet the default); its result is the level's final database |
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
