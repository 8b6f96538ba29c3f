# Zebulonite-RTR

Zebulonite-RTR is the readout router of a vertex-detector concentrator chip in IHP SG13G2. It takes sixteen pixel
front-end uplinks, descrambles them, drops packets outside a programmed time-bin window, queues the rest by output
stream in sixteen two-port SRAMs, merges them oldest time bin first and packs them into fixed 16-word frames on four
output streams. A 140 MHz core clock is divided on the block into a 70 MHz link clock and a 35 MHz bin clock. The block
is built as four placements of one hardened link partition (`zrtr_link`) under a top (`zrtr_top`).

![Top level after placement: four partitions along the south edge, the top's logic in the north band](doc/images/zrtr_top_place.png)

The picture is drawn by `make picture` from the placed top of run T4 at commit 883e152 (instance boxes only); runs are recorded in `runs/`.

**Status: not signed off.** Both levels are synthesized, placed and given their clock trees at full size on their
designed floorplans. At the top's tree every clock target is met, and setup and hold are met at both corners in both
modes with estimated parasitics (run T6). The partition's global route still overflows across its SRAM rows after three
attempts (runs L6 to L8), so neither level is routed, and GDS, views from a routed partition and the full sign-off are
open; see `signoff/pending`.

## Targets and results

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Stream rate, saturated | at least 875 per 1000 core cycles | 875 | 7add31c, testbench run `workload` |
| Uncontended latency | at most 24 core cycles | 18 | 7add31c, testbench run `latency` |
| Partition size | about 15,000 cells | 14,549 logic cells (15,943 with buffers) at `PREFETCH_DEPTH` 2 | 7add31c, run L2 |
| Top size, own logic | about 13,000 cells | 14,750 cells | 6c065ec, run T1 |
| Partition utilization at start | 54% | 54.0% (67.2% at the tree) | 3fb38f0, run L3; tree of run L5 |
| Channels between partitions | at most 40 um | 39.76 um, no cells in them, outline report | c6ca698, run T6 |
| Outline | about twice as wide as tall | 3,480 by 1,600 um (2.17 to 1), outline report | c6ca698, run T6 |
| Partition setup, slow corner, placed | met | +0.018 ns (clk_core), ideal clocks | 3fb38f0, run L3 |
| Top setup, slow corner, placed | met | +0.128 ns (clk_core, the pop loop), ideal clocks | 883e152, run T4 |
| Partition global route | no overflow | 16,764 after the tree (11,644 at placement), vertical, over the SRAM rows; missed after three attempts, best variant 4,198 at placement (not committed) | c6ca698, runs L6 to L8 |
| Partition setup and hold after its tree | met | setup -0.245 ns, hold +0.050 ns (both corners in one session, estimated parasitics) | c6ca698, run L8 |
| Top setup and hold after the tree | met | setup +0.006 ns (slow), hold +0.050 ns (fast), each corner and mode alone, estimated parasitics | c6ca698, run T6 |
| Insertion delay | 4.2 to 5.1 ns | 4.316 to 4.945 ns (clk_core), 4.415 to 4.924 (clk_link), 4.535 to 4.933 (clk_bin), flat, nominal | c6ca698, run T6 |
| Skew within each clock | at most 0.7 ns | 0.630, 0.509 and 0.398 ns | c6ca698, run T6 |
| Skew per ratio | at most 0.7 ns | core/link 0.521, core/bin 0.446, link/bin 0.397 ns | c6ca698, run T6 |
| SRAM clock lead | at most 0.3 ns | 0.216 ns | c6ca698, run T6 |
| Partition clock pins of one instance | within 0.1 ns | 0.048 to 0.056 ns | c6ca698, run T6 |
| Flat timing across the hierarchy | met | slow func setup -0.289 ns (inside `u_link2`, `now[9]` on clk_bin to a candidate register on clk_core), hold +0.020 ns; estimated parasitics | c6ca698, runs T6 and L5 |
| Static IR drop | 2.0% partition, 1.0% top | not run: no routed level | none |
| DRC, LVS | clean | not run: no routed level | none |
| Four-state reset | no unknown control output | pass, 613 cycles | 726506d, `make xreset` |
| Scan shift, partition | every chain shifts | 4 chains of 591, all 2,364 flip-flops | c6ca698, run L8, runs/own_checks |
| Scan shift, top | every chain shifts | 4 chains of 496, all 1,984 of the top's flip-flops | c6ca698, run T6, runs/own_checks |
| Testbench coverage | 90% lines and branches | 100% lines, 100% branches | 5c2f1b7, `make bench` |
| Mutants | 26 of 30 and 14 of 20 | 96.7% and 95%, 2 survivors | 5c2f1b7, `make bench` |

The top's own logic is 13% over its 13,000-cell estimate, mostly the 64 status counters, with `PREFETCH_DEPTH`
(which sizes only the partitions) at 2. The partitions are 1,104 um tall, not the planned 1,290 um, because their
outline follows 54% utilization at that depth; the die keeps its planned 3,480 by 1,600 um.

The clock figures of run T6 are measured flat by `scripts/clock_report.py` with the partition's tree database of run L5
inside and parasitics estimated from placement, and rest on that partition's views. They will move once the partition is
routed.

## Using the repository

The test command, which CI runs through `.ci/run`, is

    make check

It runs the testbench, coverage and mutants through `signoff`, the partition's flow through detailed placement, the
floorplan check, and the early sign-off of both levels (10 to 11 minutes on 8 cores from a clean clone). Other targets:

| Target | Result |
|---|---|
| `make cases` | regenerates `tests/cases` from the reference model |
| `make link-synth`, `link-floorplan`, `link-place` | partition flow stages, in `build/zrtr_link` |
| `make link-abstract` | the partition's LEF and one Liberty per corner, in `build/zrtr_link_views` |
| `make top-synth`, `top-floorplan`, `top-place` | top flow stages, in `build/zrtr_top` |
| `make top-cts`, `top-grt`, `top-route`, `top-final` | later top stages |
| `make clock-report-link`, `clock-report-top`, `outline-report`, `flat-timing`, `scan-shift-link`, `scan-shift-top`, `xreset` | the project's own checks on built databases |
| `make signoff` | every level to GDS, `signoff run` of both, then the project's own checks; it stops at the partition's global route today |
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
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and records |
