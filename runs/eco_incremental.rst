Incremental ECO route (E1 to E8)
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

Trials E5 to E8: the route of the changed nets only
---------------------------------------------------

Four more trials ran on run L15's final database (``eco/6_final.odb``, the ECO's repair of setup, hold and the SRAM
address slews changing 27 nets and 15 cells, from -0.390 to +0.119 ns), each on 8 threads. E5 to E7 used a variant of
the route session that was not committed; E8 is the held route of ``flow/common/eco_held.py``.

=====  ===================================================================  ==============================================
Trial  What ran                                                             Result
=====  ===================================================================  ==============================================
E5     the 27 changed nets' wires destroyed inside ``global_route             ``DRT-1010`` on 14 nets at the SRAMs' pin rows
       -start_incremental`` / ``-end_incremental``, ``detailed_route``;      in each try; each try's 14 were new ones, so
       each try's ``DRT-1010`` nets destroyed too and the route tried again  the tries did not converge
E6     as E5, with all 1,350 nets at SRAM pins destroyed                    ``DRT-1010`` at the ports (y 1,114.68 um)
E7     as E5, with the 1,350 SRAM nets and the 332 port nets destroyed      225,115 violations after the first iteration,
                                                                            223,242 after the third (Metal3 shorts
                                                                            118,011, Metal2 minimum areas 51,134); stopped
E8     held route: in a session built from the repaired database's DEF,     see below
       every other routed net made special, its wire turned into fixed
       shapes; only the changed nets routed, their wires copied back
=====  ===================================================================  ==============================================

E7 repeats E3's failure at the same scale: once the nets at the off-grid pins are taken out, the router's own first
iterations do not repair the conflicts between its new wires and the kept ones that it reads back.

In E8 the router never reads a kept wire, so neither ``DRT-1010`` nor the conflicts of E7 arise. Its first try routed
the 27 changed nets alone and stopped at 23 violations, all against kept wires over the repaired cells, which it could
not move. The held route therefore also routes the nets whose Metal1, Via1 or Metal2 wires cross a new, resized or moved
cell (within 0.5 um), and, in up to four passes, the nets that the last pass's violations name.

Two faults of the installed database API were found on the way and are handled in the script: the wire-path iterator
returns no ``RECT`` patches (the router's minimum-area patches), and the repair session's extraction rewrites every
wire of the database it writes, without those patches. The scratch session therefore takes the patches from the
routed database's DEF as fixed shapes too, and the splice gives every kept net its wire from the routed database
again, so that each kept wire is exactly the routed one. The result of the committed held route is run L16
(``closure_third``).
