T2: pop loop closed at placement
================================

Run T1 missed the pop loop by 0.247 ns. The worst paths spent their time on wires, not in the merge logic: each
partition's candidate pin drove up to 0.24 pF of long wire itself, so the view's clock-to-output read 1.27 to 1.70 ns
instead of about 0.9 ns; the merges sat up to 1,656 um from the pins of partitions 0 and 3; and buffer removal took
out the repeaters, after which repair left chains of small buffers on the critical path.

Fixes, in ``flow/zrtr_top/place_groups.tcl`` after global placement: each stream's merge is placed at the midpoint of
its stream's candidate pins across the four partitions; every candidate bin bit, valid and pop net gets
``sg13g2_buf_8`` repeaters at most 1,000 um apart, kept by ``SKIP_BUFFER_REMOVAL``; the root mux sits beside the
``clk_core`` pin and the three clock gates side by side at the clock centre; configuration, counters and the reset
controller stay in the west 490 um of the band. Setup repair runs with a 0.25 ns margin because legalization erodes
slack.

=========================================================  ==========================
Step                                                       Pop-loop worst slack (ns)
=========================================================  ==========================
before (T1)                                                -0.247
merges moved only                                          -0.685
with repeaters, first inserted in reverse order            -1.877
repeater order fixed                                       +0.018
phase counter moved to the clock centre                    +0.151 (clk_link -0.126)
whole reset controller kept at the west end                +0.230
=========================================================  ==========================

Final placement, worst slack per clock in ns, ideal clocks, total negative slack 0 everywhere:

=========  ==========  =========  ==========  =========
Clock      Slow setup  Slow hold  Fast setup  Fast hold
=========  ==========  =========  ==========  =========
clk_bin    +0.464      +0.421     +2.418      +0.144
clk_core   +0.138      +0.430     +2.764      +0.152
clk_link   +0.008      +0.372     +3.543      +0.127
=========  ==========  =========  ==========  =========

On the loop's worst path the candidate leaves the partition after 0.964 ns, the outgoing wire takes 0.69, the merge
2.36 and the pop wire 0.72 ns, so the top uses 3.78 ns against the 3.64 ns that the partition's constraints leave
it; the loop closes because the partition uses only 2.92 of its 3.5 ns. These figures come from runs of the flow's
stages on the partition views written at 18:15 from the partition placed in run L3; ``make top-place`` on the commit
of this record is the reproducible form.

The same commit rounds the partitions' pitch down to the Metal2 track grid, which makes the channels 39.76 um instead
of 40.24 um; run T2 was made before that change.
