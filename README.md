# Zebulonite-RTR

Zebulonite-RTR is the readout router of a vertex-detector concentrator chip in IHP SG13G2. It takes sixteen pixel
front-end uplinks, descrambles them, drops packets outside a programmed time-bin window, queues the rest by output
stream in sixteen two-port SRAMs, merges them oldest time bin first and packs them into fixed 16-word frames on four
output streams. A 140 MHz core clock is divided on the block into a 70 MHz link clock and a 35 MHz bin clock. The block
is built as four placements of one hardened link partition (`zrtr_link`) under a top (`zrtr_top`).

![Routed top: four partitions along the south edge, the top's logic in the north band](doc/images/zrtr_top_final.png)

The picture is drawn by `make picture PICTURE_ODB=build/zrtr_top/results/ihp-sg13g2/zrtr_top/eco/6_final.odb PICTURE=doc/images/zrtr_top_final.png`
from the final top of run T17 (instance boxes only); `doc/images/zrtr_link_final.png` shows the final partition of
run L17 the same way (both of commit 6d24bf4, release trial R3). Runs are recorded in `runs/`, and the release in `doc/release.rst`.

**Status: not signed off at the current commit.** The last `make signoff` that passed at both levels is release
trial R3, from a clean clone of commit 6d24bf4 on 12 pinned threads (141 minutes 38 seconds; runs L17 and T17,
`runs/release_trial`): SIGNOFF PASS at the partition and at the top, and every project script passing but flat timing
across the hierarchy, which it misses by 0.343 ns. Since then the partition is closed with 0.18 ns of extra
uncertainty between its clocks (0.176 ns derived from run T16's routed top, commit fbeb28b; trial R3 used 0.15 ns),
and the timing views' setup and hold values are moved by the sign-off's derates (run V1 in `runs/view_derates`).
Release trials R4 to R12 (commits c3f179f to 9b4ddab) stopped in the partition's ECO or left it short of setup: -0.315
ns after the full-route rounds (trials R6 of bc7ddb2 and R10 of 0a78ff7), -0.656 and -0.641 ns after trial R11's held
rounds (5a87906), -0.687 ns in trial R12 (9b4ddab). The cause was in the flow's wire estimates, not in the ECO: with the platform's values per um the
partition's global route read +0.025 ns where the extraction of the same partition after its route read -0.689 ns
(trial R10's base route, commit c907991's flow; `runs/rc_fit`): the long nets run round the SRAM pairs on Metal4 and
Metal5, where the extraction gives 1.2 and 2 times the platform's capacitance per um. Commit f1e74b7 fits the routing layers'
resistance and capacitance to the kit's extraction of a routed partition (`make link-rc-fit`).

Release trial R13 (a clean clone of commit f1e74b7, whose held ECO rounds were run again at commit fe960af in the same
folder after a fix for a round with nothing to route; `runs/release_trial`) then gave, by `signoff run` on its final
databases (outside make, each in a folder of its own):

- partition: setup +0.102 ns at the slow corner and hold +0.052 ns, met for the first time with 0.18 ns of
  inter-clock uncertainty; DRC, LVS, antenna, IR and every other check pass but two: SIGNOFF FAIL on electrical
  (seven SRAM inputs over their slew limit, worst `g_link[3].u_sram.u_ram/A_DIN[8]` 0.679 ns against 0.595) and on
  record (its wire length, 1.2404e+06 um, against run L17's recorded 1.2664e+06);
- top, on trial R13's partition views: setup +0.105 ns (the pop loop from `u_link0` to `u_link2`, through the views),
  hold +0.019 ns in functional mode (typical corner), electrical, LVS, antenna, IR and the rest passing; SIGNOFF FAIL on hold in shift
  mode (-0.026 ns at the slow corner, `scan_in[4]` to `u_link0/scan_in[0]`) and on `levels`, which reads the partition's failing verdict; DRC clean; 136.84 mW;
- flat timing across the hierarchy (`make flat-timing` on the same databases): slow functional setup -0.132 ns (inside
  `u_link1`, from the bin counter on `clk_bin` to a merge candidate register on `clk_core`; the pop loop reads -0.125
  ns flat), hold -0.003 ns at the fast corner at an SRAM input inside `u_link0`;
- the project's clock report (same databases): every target met at the partition; at the top clk_core's insertion
  delay starts at 4.199 ns against the window's 4.2, and `u_link1`'s clock pins stand 0.108 ns apart against 0.1.

Commit 9fd893d lets the partition's ECO keep a size made for a slew limit wherever the legalizer puts it; on trial
R13's partition (trial E39, the held rounds again outside make) that clears the seven SRAM inputs with setup and
hold unchanged. The top's shift hold, its two clock targets and flat timing are open, and no `make signoff` of the current commit has been
made. Every open item is in `signoff/pending`.

The figures below are trial R3's (commit 6d24bf4) unless they name another run. In trial R3 the partition
(`zrtr_link`) gives SIGNOFF PASS with 29 checks passed: setup +0.108 ns at the slow corner, hold +0.047 ns at the fast
corner, no slew or capacitance pin over a limit (worst an SRAM data pin at 0.586 ns against 0.595), clock slew
67.5 ps, DRC, LVS and antenna clean. The top (`zrtr_top`, on run L17's views) gives SIGNOFF PASS with 30 checks
passed: setup +0.0001 ns at the slow corner (the pop loop from `u_link3` to `u_link2`, timed through the partition's
view), hold +0.056 ns (fast corner), recovery +1.954 ns, no pin over a limit, clock slew 57.4 ps, IR drop 0.097% and
0.070%, DRC, LVS, antenna and `levels` clean. The project's clock report, outline report, floorplan and scan settings,
scan shift and four-state reset simulation pass on the same databases. Figures that name runs T16 (commit fbeb28b)
and L16 (commit c420de9) come from those runs, made stage by stage in one build folder with some stamps written again
by hand.

## Targets and results

Figures of `signoff run` are from its run on the named run's final database; the others from the project's scripts
on the same databases.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Stream rate, saturated | at least 875 per 1000 core cycles | 875 | 6d24bf4, trial R3 (runs L17, T17), `signoff run` (testbench run `workload`) |
| Uncontended latency | at most 24 core cycles | 18 | 6d24bf4, trial R3, `signoff run` (testbench run `latency`) |
| Partition size | about 15,000 cells | 14,545 logic cells (15,939 with buffers) at `PREFETCH_DEPTH` 2 | 6d24bf4, trial R3, run L17, `signoff run` |
| Top size, own logic | about 13,000 cells | 14,747 logic cells (16,520 with buffers) | 6d24bf4, trial R3, run T17, `signoff run` |
| Partition utilization at start | 54% | 54.0% (261,658 um2 over 484,817 um2) | 6d24bf4, trial R3, floorplan check and outline report |
| Channels between partitions | at most 40 um | 39.76 um, no cells in them | 6d24bf4, trial R3, outline report |
| Outline | about twice as wide as tall; die-area goals | 3,480 by 1,600 um (2.17 to 1); partitions 830 by 1,115.1 um (925,533 um2, goal at most 926,000) | 6d24bf4, trial R3, outline report and `signoff run` |
| Global route | no overflow | partition 0, top 0 | 6d24bf4, trial R3, flow logs `5_1_grt` |
| Partition setup, slow corner | met | +0.108 ns (output `cand_packet[13]`; +0.119 ns inside); typical +0.453, fast +0.646; recovery +0.535 ns; run L16 (c420de9): +0.104 | 6d24bf4, trial R3, run L17, `signoff run` |
| Partition hold | met | +0.047 ns (fast corner, `scan_in[3]` to a scan input); removal +0.047 ns; run L16 (c420de9): +0.0075 | 6d24bf4, trial R3, run L17, `signoff run` |
| Top setup, slow corner | met | +0.0001 ns (`u_link3/cand_packet[88]` to `u_link2/cand_pop[2]`, through the partition's view); recovery +1.954 ns; typical +1.817, fast +2.118 ns; run T16 (fbeb28b): +0.107 ns | 6d24bf4, trial R3, run T17, `signoff run` |
| Top hold | met | +0.056 ns (fast corner, `down_data[3]`), +0.080 ns (typical) | 6d24bf4, trial R3, run T17, `signoff run` |
| Slew and capacitance | within the library limits | partition: none over (worst SRAM `A_DIN[4]` 0.586 ns against 0.595); top: none over (worst slew 2.272 ns against 2.507 on an antenna diode, capacitance 237 fF against 300) | 6d24bf4, trial R3, `signoff run` |
| Clock slew | at most 150 ps (typical) | partition 67.5 ps; top 57.4 ps | 6d24bf4, trial R3, `signoff run` |
| Insertion delay | 4.2 to 5.1 ns | clk_core 4.294 to 4.782, clk_link 4.392 to 5.025, clk_bin 4.294 to 4.869 ns | 6d24bf4, trial R3, clock report |
| Skew within each clock | at most 0.7 ns | top 0.488, 0.634 and 0.575 ns; partition 0.291, 0.444, 0.137 ns | 6d24bf4, trial R3, clock report |
| Skew per ratio | at most 0.7 ns | core/link 0.448, core/bin 0.147, link/bin 0.290 ns | 6d24bf4, trial R3, clock report |
| Partition clock pins | within 0.1 ns of each other | at most 0.084 ns | 6d24bf4, trial R3, clock report |
| SRAM clock lead | at most 0.3 ns | 0.279 ns | 6d24bf4, trial R3, clock report |
| Flat timing across the hierarchy | met | slow func -0.343 ns (missed; the pop loop from a `u_link3` candidate register through the top to `u_link2`); hold +0.032 ns (fast func), +0.033 ns (fast shift); run T16 (fbeb28b): -0.129 ns | 6d24bf4, trial R3, `make flat-timing` |
| Static IR drop | 2.0% partition, 1.0% top | partition 0.086% (1.03 mV); top 0.097% on VDD, 0.070% on VSS | 6d24bf4, trial R3, `signoff run` |
| Power, typical corner, workload | reported | partition 28.98 mW; whole block 137.35 mW (the four partitions counted at run L17's figure) | 6d24bf4, trial R3, `signoff run` |
| DRC | clean | clean at both levels (density not checked, see the open list) | 6d24bf4, trial R3, `signoff run` |
| LVS | clean | clean at both levels | 6d24bf4, trial R3, `signoff run` |
| Antenna | no violation | none at either level (the partitions' inputs are not checked at the top, see the open list) | 6d24bf4, trial R3, `signoff run` |
| Four-state reset | no unknown control output | pass, 613 cycles (RTL simulation) | 6d24bf4, trial R3, `make xreset` |
| Scan shift | every chain shifts | partition 4 chains of 591 (2,364 flip-flops), top 4 of 496 (1,984) | 6d24bf4, trial R3, `make scan-shift-link scan-shift-top` |
| Testbench coverage | 90% lines and branches | 100% lines, 100% branches | 6d24bf4, trial R3, `signoff run` |
| Mutants | 85% and 70% | top bench 100% and 95% (1 survivor, argued equivalent); partition's bench 93.3% and 100% (2 survivors: one argued equivalent, one by an age bound only) | 6d24bf4, trial R3, `signoff run` |

In trial R3 (commit 6d24bf4) the top's own logic is over its 13,000-cell estimate, mostly the 64 status counters, with `PREFETCH_DEPTH` (which
sizes only the partitions) at 2. The partitions are 1,115 um tall, not the planned 1,290 um, because their outline
follows 54% utilization at that depth; the die keeps its planned 3,480 by 1,600 um.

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
floorplan check, and the early sign-off of both levels (10 min 27 s on 8 cores from a clean clone of commit 8efe78e). Other targets:

| Target | Result |
|---|---|
| `make cases` | regenerates `tests/cases` from the reference model |
| `make link-synth`, `link-floorplan`, `link-place` | partition flow stages, in `build/zrtr_link` |
| `make link-rc-fit` | the routing layers' resistance and capacitance per um fitted to the kit's extraction of the partition's base route (`scripts/rc_fit.py`, in `build/zrtr_link/rc_fit`); `flow/common/layer_rc.tcl` carries the fit of release trial R10's base route (`runs/rc_fit`) |
| `make link-abstract` | the partition's LEF and one Liberty per corner, in `build/zrtr_link_views` |
| `make top-synth`, `top-floorplan`, `top-place` | top flow stages, in `build/zrtr_top` |
| `make top-cts`, `top-grt`, `top-route`, `top-final` | later top stages |
| `make link-eco`, `top-eco` | the ECO stage on each level's routed database: repair against its extracted layout, at the partition in two rounds with a new route of every signal net and then three held rounds, at the top in one round routed again along the base route's guides (`TOP_ECO_KEEP=none` for a new global route, as run T14 was made; `TOP_ECO_ROUTE=held` for the held route; `TOP_ECO_KEEP=wires ECO_EXTRACT_APART=1 ECO_ROUTE_RETRIES=2` routes only the changed nets and keeps every other wire, as trial E17 in `runs/eco_incremental`, not yet the default); its result is the level's final database |
| `make clock-report-link`, `clock-report-top`, `outline-report`, `flat-timing`, `scan-shift-link`, `scan-shift-top`, `xreset` | the project's own checks on built databases |
| `make views`, `handoff-reports` | the hand-off views of both levels and their reports, in `build/views` (`doc/integration.rst`) |
| `make signoff` | every level to GDS through its ECO stage, `signoff run` of both, the project's own checks, then the views |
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
