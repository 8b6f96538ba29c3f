L2: prefetch depth
==================

The partition was synthesized with the flow's own script (ABC area script, slow library) at three prefetch depths.
Buffers and tie cells are left out of the logic count.

=====  ============  ==================  ============
Depth  All cells     Buffers and ties    Logic cells
=====  ============  ==================  ============
2      15,943        1,394               14,549
3      18,470        1,848               16,622
4      21,975        2,045               19,930
=====  ============  ==================  ============

A depth of 2 comes nearest the planned 15,000 cells, and was chosen. The testbench was run again at depth 2 and still
measured 875 packets per 1000 core cycles on the slowest stream and an uncontended latency of 18 core cycles, because
sixteen links feed each stream and one link's buffer needs to supply only its share. The top's own logic, synthesized
with the partitions as black boxes, is 14,750 cells in the top flow (11,218 in an earlier Yosys run on the typical
library); the status counters are about 6,000 of them.
