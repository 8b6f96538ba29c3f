Runs
====

Each row is one flow run that reached the stage named. Setup figures are at the slow corner with 5% derates and the
specification's uncertainty, ideal clocks before the tree. Hold was not judged before the tree; after it, the figure is
the worst of both corners. Overflow is the global route's total, for L5 to L7 from a trial global route of the placed
database. Runs marked ``none`` used scripts that were not committed; their records describe them. The record of a run
that decided something is linked in the last column.

=======  ========  =========  ======================  ==========  =============  ========  ======  ==========  =================
Run      Commit    Level      Stage                   WNS (ns)    TNS (ns)       Hold      Ovf     DRC         Record
=======  ========  =========  ======================  ==========  =============  ========  ======  ==========  =================
L1       ddb66d4   partition  detailed placement      -5.442      -881.26        not run   n/a     not run     periods
L2       7add31c   partition  synthesis, depth 2-4    n/a         n/a            n/a       n/a     n/a         sizing
L3       3fb38f0   partition  detailed placement      +0.018      0              not run   n/a     not run     link_place
L4       8ffd95f   partition  global route (failed)   -1.750 [1]  -199.90        not run   18385   not run     link_route
T1       6c065ec   top        detailed placement      -0.247      -0.568         not run   n/a     not run     top_place
T2       b4056c4   top        detailed placement      +0.008      0              +0.127    n/a     not run     top_place_closure
T3       b4056c4   top        clock tree              -6.193      -1803.7        -1.109    n/a     not run     top_cts
T4       883e152   top        detailed placement      +0.128      0              not run   n/a     not run     top_place_make
L5       8ffd95f   partition  clock tree              -0.041      -0.1           +0.050    11773   not run     link_congestion
L6       none      partition  detailed placement      -10.780     -3291.01       not run   484041  not run     link_congestion
L7       none      partition  detailed placement      -2.780      -68.83         not run   17572   not run     link_congestion
L8       c6ca698   partition  global route (failed)   -0.245      -1.2           +0.050    16764   not run     link_congestion
T5       none      top        clock tree              -0.328      -0.328         +0.079    n/a     not run     top_trunk
T6       c6ca698   top        clock tree              +0.006      0              +0.050    n/a     not run     top_trunk
L9       none      partition  global route (failed)   +0.097      0              +0.050    1850    not run     link_congestion
L10      none      partition  global route (failed)   +0.100      0              +0.051    1566    not run     link_congestion
L11      11482ed   partition  GDS, sign-off           -1.419      -35.25         +0.016    0       clean       final_pass
T7       11482ed   top        GDS, sign-off           -1.264      -196.9         +0.123    0       8,316 [2]   final_pass
L12      f52e8e8   partition  ECO on L11 (failed)     +0.004 [3]  0              +0.022    n/a     not run     closure_start
L13      8492ca5   partition  GDS, ECO, sign-off      -1.331      -4.78          +0.026    0       264 [4]     closure_start
T8       0896dda   top        detailed route          -0.653 [5]  -40.29         +0.077    0       not run     closure_start
L14      fba1780   partition  GDS, ECO, sign-off      -0.406      -4.67          +0.040    0       clean       closure_start
T10      fba1780   top        GDS, ECO, sign-off      -1.056      -48.9          +0.092    0       4 [6]       closure_start
E1-E4    none      partition  ECO route trials on L14 n/a         n/a            n/a       n/a     not run     eco_incremental
L15      0b5a73b   partition  GDS, ECO, sign-off      -0.390      -7.55          +0.016    0       clean       closure_second
T11x     none      top        global route            n/a [7]     n/a            n/a       0       not run     closure_second
T11      0b5a73b   top        GDS, ECO, sign-off      -0.636      -7.17          +0.101    0       clean       closure_second
E5-E8    none      partition  ECO route trials on L15 n/a         n/a            n/a       n/a     not run     eco_incremental
L16      c420de9   partition  held ECO, sign-off      +0.104      0              +0.008    0       clean       closure_third
T12      c420de9   top        GDS, held ECO [8]       n/a         n/a            n/a       0       not run     closure_third
T13      85ee5c5   top        held ECO (unfinished)   -0.580 [9]  -26.61         +0.102    0       not run     closure_third
T14      04dbefb   top        GDS, ECO, sign-off      -1.317      -31.11         +0.070    0       clean       closure_fourth
T14x     none      top        second ECO round [10]   -1.352      -20.50         +0.093    0       not run     closure_fourth
T15x     none      top        detailed route [11]     +0.091      0              -0.274    0       not run     closure_fourth
E9-E15   none      top        ECO route trials [12]   -0.063      -0.29          +0.075    0       not run     closure_fifth
T15      b8e588e   top        GDS, ECO, sign-off      +0.071      0              +0.068    0       clean       closure_fifth
T16x     none      top        ECO trial [13]          -0.056      -0.25          +0.064    0       not run     closure_fifth
T16      fbeb28b   top        GDS, ECO, sign-off      +0.107      0              +0.054    0       clean       closure_fifth
E16-E18  none      top        ECO route trials [14]   +0.100      0              +0.050    0       not run     eco_incremental
R1, R2   aa4a315,  partition  release trials [15]     n/a         n/a            n/a       n/a     not run     release_trial
         ee53485
L17      6d24bf4   partition  release trial R3        +0.108      0              +0.047    0       clean       release_trial
T17      6d24bf4   top        release trial R3        +0.0001     0              +0.056    0       clean       release_trial
V1       none      both       view derate study [16]  -0.220      n/a            n/a       n/a     not run     view_derates
R4       c3f179f   partition  release trial [17]      n/a         n/a            n/a       n/a     not run     release_trial
R5       6b18a9d   partition  release trial [17]      n/a         n/a            n/a       n/a     not run     release_trial
H5       none      partition  held rounds [18]        n/a         n/a            n/a       n/a     not run     release_trial
T18x     none      top        moved views [19]        -0.210      n/a            n/a       0       not run     view_derates
R6       bc7ddb2   partition  release trial [20]      n/a         n/a            n/a       n/a     not run     release_trial
R7       3830f12   partition  held ECO [21]           n/a         n/a            n/a       n/a     not run     release_trial
R8       14d3651   partition  held ECO [21]           n/a         n/a            n/a       n/a     not run     release_trial
R9       b9106ed   partition  ECO [21]                n/a         n/a            n/a       n/a     not run     release_trial
E19-E24  none      partition  held ECO trials [22]    n/a         n/a            n/a       n/a     not run     release_trial
R10      85fc4e3   partition  release trial [23]      n/a         n/a            n/a       n/a     not run     release_trial
E25-E28  none      partition  held ECO trials [24]    n/a         n/a            n/a       n/a     not run     release_trial
R11      5a87906   partition  held ECO [25]           -0.572      n/a            n/a       n/a     not run     release_trial
R12      9b4ddab   partition  ECO [26]                -0.687      n/a            n/a       n/a     not run     release_trial
E29-E32  none      partition  held ECO trials [27]    -0.493      n/a            n/a       n/a     not run     release_trial
C1       none      partition  estimate correlation    -0.689 [28] -4.777         n/a       0       not run     rc_fit
E33-E37  none      partition  global route [29]       -0.320      -1.077         n/a       0       not run     rc_fit
R13      f1e74b7   partition  release trial [30]      +0.102      0              +0.052    0       clean       release_trial
R13      f1e74b7   top        release trial [30]      +0.105      0              -0.026    0       clean       release_trial
E38-E39  none      partition  slew trials [31]        +0.102      0              +0.051    0       not run     release_trial
E40      none      top        global route [32]       -0.534      -1.029         n/a       0       not run     rc_fit
E41-E43  none      top        ECO trials [33]         n/a         n/a            +0.124    n/a     not run     release_trial
R14      5eddd9f   partition  release trial [34]      +0.102      0              +0.051    0       clean       release_trial
R14      9e03548   top        release trial [34]      -0.023      -0.023         +0.025    0       clean       release_trial
E44      none      top        ECO trial [35]          +0.153      n/a            n/a       n/a     not run     release_trial
E45      none      top        ECO trial [36]          -0.059      -0.059         +0.028    n/a     not run     release_trial
E46      e2b2d91   top        global route (failed)   n/a         n/a            n/a       10      not run     relayout
E46b     5f8f231   top        global route [37]       -0.619      -17.86         n/a       0       not run     relayout
R15      06abb79   partition  ECO, held rounds [38]   +0.045      0              -0.086    0       not run     relayout
E47      898f5f8   partition  sign-off [39]           +0.117      0              -0.075    0       not run     relayout
E48      c22b4cb   partition  sign-off [40]           +0.121      0              +0.025    0       clean       relayout
R16      c22b4cb   partition  ECO, held rounds [41]   +0.117      0              +0.029    0       not run     relayout
E48      332a62e   top        sign-off [42]           -0.126      -0.230         +0.073    0       clean       relayout
E49      e1a679a   partition  sign-off [43]           +0.132      0              +0.022    0       clean       relayout
E49      90b3a0b   top        ECO, full route [44]    -0.038      -0.038         +0.068    0       clean       relayout
E49b     1e79f21   top        sign-off [45]           +0.097      0              +0.068    0       clean       relayout
R17      c7c9aaa   partition  sign-off [46]           +0.131      0              +0.033    0       clean       relayout
R17      c7c9aaa   top        ECO, stopped [47]       +0.053      0              +0.164    0       not run     relayout
R18      223a2bf   partition  sign-off [48]           +0.131      0              +0.033    0       clean       relayout
R18      223a2bf   top        sign-off, failed [49]   +0.110      0              +0.093    0       clean       relayout
=======  ========  =========  ======================  ==========  =============  ========  ======  ==========  =================

[49] release trial R18's top, by make on R18's partition views (commit 223a2bf); the figures are its ``signoff
run --record``, SIGNOFF FAIL on one clock buffer output over the fanout limit.

[48] release trial R18, a clean clone of commit 223a2bf by ``make`` on 10 threads on a new machine; the figures are
its ``signoff run --record`` (SIGNOFF PASS), the same as R17's.

[47] release trial R17's top, by make on R17's partition views, stopped by hand in its ECO's fix rounds; the figures
are the first fix session's reading of the ECO round's routed result on its own extraction, not a sign-off.

[46] release trial R17, a clean clone of commit c7c9aaa by ``make`` on 10 threads on a new machine, through the
partition's pop loop round; the figures are its ``signoff run`` (SIGNOFF PASS) and ``signoff run --record``.

[45] trial E49's top through three fix rounds that keep every unchanged wire and a route of two open nets, outside
make; the figures are its ``signoff run --record`` (SIGNOFF PASS).

[44] trial E48's base top and its ECO round on E49's partition views, outside make; the figures are a ``signoff run
--record`` that failed on slack and on two antenna diode pins over the slew limit.

[43] trial E48's partition through the pop loop round (commit 90b3a0b), outside make; the figures are its ``signoff
run --record`` (SIGNOFF PASS).

[42] the top's flow by make in E48's folder (commit c22b4cb) on E48's partition views, its ECO at commit 332a62e;
the figures are its ``signoff run --record`` (SIGNOFF FAIL on slack and on the crossings configuration, corrected in
commit aad8d1a).

[41] release trial R16, a clean clone of commit c22b4cb by ``make signoff`` on 6 threads, stopped by hand in its top's
clock tree; the figures are the check after its fifth and last held round, the same as E48's fifth.

[40] outside make, on E47's database: held rounds 4 to 6, each after a check session on the last round's route
(commit 775b0c5's check, ``ECO_HELD_RESUME``); the figures are round 6's ``signoff run --record`` (SIGNOFF OPEN, every
check passing, the outline goal open); round 5's sign-off had failed on one output pin at 306.5 fF against 300.

[39] outside make, on R15's database after its first held round: the second and third held rounds with buffer
removal left out (commit 898f5f8's session settings); setup is the third round's estimate after its repair, hold is
``signoff run``'s (fast corner); its DRC is clean.

[38] release trial R15, a clean clone of commit 06abb79 (``PREFETCH_DEPTH`` 3, five-cycle prefetch loop, third reset
stage) by ``make signoff``, brought to commit 80f75b9 before its top started; the figures are the ECO's extraction
after its first held round's route, where the second held round's repair stopped on a segmentation fault.

[37] the top's base flow in a folder of its own on R15's partition views from its tree, 4 threads; the figures are
the flow's after its repair at the global route, with both corners loaded, the worst on a scan input
(``u_status_counters.count[158]/SCD``, a flow-only path; ``top_flow_scan_paths`` in the open list).

[36] outside make, on R14's repaired top: a buffer beside the pop loop's ``sg13g2_nor3_2``, the ECO's route along the
guides and ``signoff run --only slack,electrical``; the figures are that run's.

[35] outside make, on R14's base top: the ECO's setup session with buffering allowed; every buffering move failed
(RSZ-0075), and the figure is the session's estimate after its sizing, as in R14's own session.

[33] outside make, on trial R13's top: the shift-mode hold sessions on R13's final top (E41; the hold figure is the
fast session's estimate), the tree padded by the registers' mean (E42), and the ECO of commit 0e9461a on E42's base
route with the pins balanced to 0.06 ns (E43, stopped in its route).

[34] partition by make from a clean clone of commit 5eddd9f; the clone brought to 871cdd4 for the top and to 9e03548
(the partition's recorded figures) for ``make signoff``, with no partition input changed; 12 pinned threads; the
figures are ``signoff run``'s in ``make signoff``. The top's hold figure is the fast corner's.

[1] before the post-tree repair; the same flow rebuilt (L5) ended that repair at -0.041 ns.

[2] in the top's sign-off report, listed in ``final_pass``: ``M2.b`` and ``NW.b`` at the shared edge of the abutted
SRAMs of each pair.

[3] repaired against the extracted layout, before routing; the route of only the changed nets failed.

[4] ``NW.b1`` between the SRAMs of a pair, 0.84 um apart.

[5] read by the ECO stage's extraction (capacitance scaled for the slow corner), before its repair; the ECO's route was
not run on this database.

[6] ``M2.d`` just above the partitions' north edge; the top was built on run L13's views.

[7] exploratory, on run L13's partition views, to try the reset trees and the clock clusters; its global route put
2.77 ns of slew on the reset trees' last buffers, which led to one buffer at each gate.

[8] exploratory, on run L15's partition views; not a release run.

[9] read by the ECO stage's extraction before its first repair; the held route had not converged when the record was
written.

[10] exploratory: a second full-route ECO round run by hand (``flow/common/eco_rounds.sh``, 7 threads) on run T14's
final database, timed by ``signoff run --only slack,electrical,clocks``; not kept.

[11] exploratory: run T14's tree database through a global route with the repair of ``flow/zrtr_top/grt_repair.tcl``
and a detailed route, in a folder of its own, timed by ``signoff run --only slack,electrical,clocks`` before any ECO; the
hook was committed after the run, with comments changed only.

[12] on run T14's repaired database and run T15's base route, in folders of their own (``wires``, ``guides``, held
routes, with and without ``repair_design``, a second round); the figures are the best trial's (``guides`` without ``repair_design``),
read by the ECO's extraction, not by ``signoff run``.

[13] run T15's base database through an ECO that balances the partitions' clock pins, in a folder of its own; read by
the ECO's extraction, not by ``signoff run``.

[14] on run T15's base route with run T16's repair, in folders of their own; the figures are trial E17's (the
extraction apart, only the changed nets routed), read by ``signoff run --only slack,electrical,clocks``; its options
were committed after the trial, with comments changed only.

[15] ``make signoff`` from clean clones, stopped in the partition's ECO: R1 on an antenna rule, R2 on a crash of the
resizer. Trial R3 made runs L17 and T17 in one ``make signoff`` from a clean clone, on 12 pinned threads.

[16] sta and OpenROAD sessions on trial R3's databases; the slack is the pop loop's through the moved slow view, with
the flow's extraction scaled per corner, not a sign-off figure.

[17] ``make signoff`` from clean clones, stopped in the partition's ECO: R4 on a buffer name that an earlier round had
taken, R5 on RSZ-0074 (stale global-route guides) in the second held round.

[18] trial R5's three held rounds again with the warm-up of commit bc7ddb2, 3 threads; lost with the machine after the
second round's first route pass.

[19] trial R3's folder with the view step of commit c3f179f; the slack is the top's repair after global route, from
the flow log; lost with the machine during detailed routing.

[20] ``make signoff`` from a clean clone, stopped in the partition's first held ECO round (34 route violations after
six passes).

[21] ``make signoff`` run again in trial R6's folder at the named commit, every stage before the held ECO rounds kept
by make's content stamps (not a clean-clone trial); stopped in the first held round: R7 on one net over the Metal2
antenna ratio after a clean route, R8 on the same net after eight passes; R9 (the full-route rounds redone) was stopped
in the first held round as a repeat of R8.

[22] the first held ECO round, outside make, on trial R6's routed partition (commits e4bf6d1 to the current one): the
fanout hold by the timer's net (E19), antenna jumpers at the global route (E20, not adopted), the round with the
fanout fix (E21, stopped by a kept net over the antenna ratio), with antenna repeaters (E22, one spot repeated in
passes 3 to 5), with a router seed for each pass (E23, not adopted) and with each pass keeping the earlier passes'
wires (E24).

[23] ``make signoff`` in a clean clone of commit c907991 after its partition's base flow, brought forward by ``git
pull`` to commits e4bf6d1, 0a78ff7 and 85fc4e3, each stage kept by make's content stamps where its inputs were
unchanged; stopped in the partition's first held ECO round (22, 7, 7, 36 violations).

[24] the first held ECO round, outside make, on trial R6's routed partition (commits 83d81e3 and 5a87906): 64 router
iterations (E25, 16 violations left after 62), a pass that repeats the last routes the nets near its spots (E26,
adopted), a diode repair on the pass's global route (E27, not adopted), and E26 with larger repeaters (E28, stopped
for R11).

[25] trial R10's clone brought forward to commit 5a87906 (the base flow and full-route rounds kept by make's content
stamps); its first two held rounds ended without violations; setup is the third round's repair estimate; stopped in
the third round's route, with the legalizer's moves of resized cells found as the cause of the setup miss.

[26] the same clone brought forward to commit 9b4ddab; the full-route rounds redone with the move limit, ending at
-0.687 ns (the first held round's reading before its repair); stopped by RSZ-0074 in that repair.

[27] outside make on trial R6's routed partition: cells without room for their next size held from the repair (E29,
stopped by RSZ-3006, dropped); held rounds with the move limit (E30, stopped in the third), setup from the third round's repair
estimate; buffers beside weak drivers of long wires (E31, -1.301 ns after two rounds, and E32, dropped).

[28] sta sessions on trial R10's base route (commit c907991's flow): its routed partition as the ECO's extraction reads
it; the global route's estimate of the same partition read +0.025 ns with the platform's wire values and -0.442 ns with
the fitted ones.

[29] the base flow to its global route from a clean clone of commit 7f6e41a with cell padding (E33: overflow 2,723;
E34: DPL-0036) or the fitted wire parasitics (E35: GRT-0232 in the incremental route; E36 and E37 with more Metal5 or
Metal3 tracks); the figures are E36's written global route by the estimate with the fitted values, 7 threads.

[30] ``make signoff`` from a clean clone of commit f1e74b7, its held ECO rounds run again at commit fe960af in the same
folder (not a clean clone from there on); the figures are ``signoff run``'s of each level, run by hand outside make
(the partition's SIGNOFF FAIL on electrical and record stopped ``make signoff`` before the top's), the top's hold the
shift mode's miss; neither level signed off.

[31] outside make: a 20% slew margin in the base flow to the global route (E38, not adopted), and the held rounds with
sizes made for a slew limit kept, on trial R13's full-route result (E39, committed in 9fd893d); the figures are E39's,
by ``signoff run --only electrical,slack,routing,antenna``.

[32] the top's base flow to its global route from a clean clone of commit f1e74b7 on trial R10's base partition's views,
3 threads; the slack is a flow-only scan path (``runs/rc_fit``), read by an sta session on the written global route.

Areas: L1 717,455 um2 synthesized (the four SRAMs 385,067 um2 of it); L3 285,652 um2 of standard cells placed, 54.0%
starting and 59.0% placed utilization; T1 211,179 um2 of the top's own cells at synthesis.

.. toctree::

   periods
   sizing
   link_place
   link_route
   top_place
   top_place_closure
   top_cts
   top_place_make
   link_congestion
   top_trunk
   own_checks
   final_pass
   closure_start
   eco_incremental
   closure_second
   handoff
   closure_third
   closure_fourth
   closure_fifth
   release_trial
   rc_fit
   relayout
