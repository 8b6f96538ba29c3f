Incremental ECO route (E1 to E4)
================================

The ECO stage routes every signal net again (19,441 at the partition), so that each round moves the paths that its
repair had met: run L14's second round met the worst path before its route (+0.119 ns) and missed it after
(-0.406 ns). Four trials on run L14's routed database (``base/6_final.odb``, commit fba1780) looked for an ECO that
routes only the nets that it changes. Each ran on 3 threads. Their scripts were variants of ``flow/common/eco.tcl``
that were not committed: E2 and E3 started the incremental global route after the extraction, destroyed the wires of
every net whose pins the repair changed, and ended it before the detailed route.

Trials
------

=====  ===================================================================  ==============================================
Trial  What ran                                                             Result
=====  ===================================================================  ==============================================
E1     no repair: wires of 19 nets destroyed, ``global_route                0 violations after the second iteration,
       -start_incremental`` and ``-end_incremental``, ``detailed_route``    8 min, wire length unchanged (1,238,255 um)
E2     the ECO's repair (setup, hold, sizing at the SRAM pins), cells       ``DRT-1010`` in the first iteration on 14 nets
       placed, 139 changed nets destroyed, incremental global and           that the repair did not touch, all at SRAM pins
       detailed route                                                       (y 133.91 and 409.71 um)
E3     as E2, with the 1,657 nets at macro pins and ports destroyed too     218,075 violations after the first iteration
E4     ``repair_timing`` inside the incremental global-route session        stopped with ``RSZ-0074``
=====  ===================================================================  ==============================================

The tool's lines:

.. code-block:: text

   E2  [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(102.06, 133.91) end=(102.24, 133.14), layer Metal3 on net net778
       [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(150.48, 409.71) end=(147.84, 410.34), layer Metal2 on net net304
   E3  [INFO DRT-0199]   Number of violations = 218075.
       Min Area         50195      0   9070      0   1346      0     34      (Metal2 ... Metal5)
       Short            12539      3 114748      5  12238      1   5905
   E4  [ERROR RSZ-0074] Failed to build tree from global routes for pin 'g_merge\[2\].u_merge.cand_valid$_DFF_PN0_/Q'
       and net 'net1324' at grid (75600, 961200): found route to 1 pins, expected 3

Diagnosis
---------

The installed detailed router reads back the routed database's own wires only while nothing near them changed (E1).
Wherever it works near a changed net, it reads the wires that reach the SRAM pins, which stand off the routing grid
(``DRT-0418``), and stops on their non-orthogonal segments (E2). Taken out as well, those nets did not route again on
their kept guides: the first iteration's violations (E3) are those of run L11's trial in the record of the closure
start, most of them shorts on Metal3 against kept wires. The resizer can't repair inside an incremental global-route
session (E4). With the installed tools the ECO therefore keeps placement, tree and supply grid and routes every signal
net again, as before.

What follows from it
--------------------

The base flow's estimates carry the extraction's corrections (cut resistances, per-corner capacitance), so that the
base route is meant to close with margin and the ECO to change a few nets. Two designed distributions take out the
paths that the repair's default buffering left long: the partition's bin counter (one buffer at the centre of each
bit's merge-side loads, run L15) and the top's two reset trees (run T11). Their effect is in the records of those runs.
