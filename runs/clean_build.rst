First builds by one make call from a clean checkout
====================================================

The lane of run lane_signoff and the top of run top_regions were built
partly stage by stage, with their ECO rounds run by hand. This record
covers the first builds of both levels by one ``make backend THREADS=8``
call, each in a fresh clone with its build folder empty. Slack is the
flow's, at the slow corner for setup and the fast corner for hold, on the
finish stage's extraction.

Build 1, commit d667583
-----------------------

``make backend`` ended with exit status 0 in 5,874 s. The lane's tree and
route databases were byte for byte those of run lane_signoff (same
sha256 for 4_cts.odb and 5_route.odb), so the flow is deterministic at a
fixed thread count up to the ECO.

.. code-block:: text

   hcu_lane    ECO round 1     setup -0.029 -> +0.027 ns, 9 -> 2 electrical violations,
                               11 cells added, 1 resized
               ECO round 2     setup +0.098 -> +0.047 ns (estimate), 1 -> 0 electrical
                               violations, 1 cell added, 1 resized
               final           setup -0.11 ns slow, hold +0.06 ns fast
                               clk_core mean arrival 2.247 ns, skew 0.260 ns slow
   dinant_hcu  final           setup +0.39 ns slow, hold +0.05 ns fast
                               clk_core register skew 0.382 ns slow
                               hold buffers 0.89%, utilization 40.8%

The lane missed setup. Its second ECO round split a net of 6 loads and 2
antenna diodes on the record buffer's read select (``rec_out_data[11]``
path), since repair_design counts a diode as a fanout load and the kit's
limit is 8. The new buffer's routed wire took the path from +0.098 ns to
-0.107 ns. Sign-off counts a net's fanout without its antenna diodes, so
the split was not needed. The top of this build was timed against that
lane and is not a result.

Fix, commit 3d2986c: before repair_design, the ECO marks each net that is
over the fanout limit only by its antenna diodes as do-not-touch, and
releases it after the repair (``hold_diode_fanout`` in flow/eco.tcl).

Build 2, commit 3d2986c
-----------------------

The same clone was brought to 3d2986c and ``make backend THREADS=8``
run again. Make redid the lane from its ECO stage and the top from its
floorplan, since the lane's views changed.

.. code-block:: text

   hcu_lane    ECO round 1     9 nets held out of repair; setup -0.029 -> +0.095 ns,
                               3 cells added, 2 resized
               ECO round 2     setup +0.098 ns, 0 cells added, 0 resized
               final           setup +0.09 ns slow, hold +0.05 ns fast
                               clk_core mean arrival 2.124 ns, skew 0.257 ns slow
                               clk_ring mean arrival 1.074 ns slow
                               hold buffers 0.52%, utilization 62.4%
   sign-off    --only slack,electrical,clocks on that lane
                               PASS electrical 19 of 19, slack 36 of 36, clocks 16 of 16
                               setup_slack_ns=0.094429 hold_slack_ns=0.054768

The lane's published clock latency fell from 2.247 ns to 2.124 ns
(``clk_ring`` from 1.107 to 1.074 ns) with no change to its tree: the
tree and route databases were the same as build 1's. The ECO routes the
lane's port nets again, the clock ports among them. In the slow
extraction, the net from the ``clk_core`` port to its two root buffers
has 0.0956 pF in build 2 and 0.1354 pF in the lane database that
gives run lane_signoff's 2.247 ns, and the
``clk_ring`` port net 0.0916 pF against 0.0998 pF. The latency is
measured through the port's driving cell, so the port net's route sets it.
The top balances its trees to the published latency of the lane that it
is built on, so this moves the top's tree and not its skew.

Weaknesses seen in these builds:

- The ECO's second round, when it changes nothing, still destroys and
  routes again the wires of every port net (397 in build 2), so its
  result depends on the router and not only on the repair. A round that
  changes nothing should keep the database.
- The ECO's early exit counts the nets over the fanout limit only by
  their diodes as violations, so the second round runs on a lane that
  sign-off passes.
- Build 2's top was still in its route stage when that session ended.

Build 3, commit f877df2: the first release run
----------------------------------------------

``make signoff SIGNOFF_RUN=release_1_0 THREADS=8`` was started at the
beginning of a session in a fresh clone of f877df2, with its build folder
empty. Build 2's clone was brought to the same flow and its top's route
stage run again beside it (both at 8 threads).

The lane came out as build 2's: 6_final.odb had the same sha256 in both
clones. Its GDS differed in 366 bytes, all in the records' timestamps, so
identity of two GDS files is shown by a layout comparison and not by a
checksum. The top's tree database (4_cts.odb) was the same in both clones.

The top's route stage took 3 h 4 min. At global route, hold was -0.417 ns
at 1,205 endpoints (TNS -71.9 ns), against -0.179 ns at 105 endpoints in run
top_regions. The hold repair legalized the placement after each few buffers
that it inserted, 51 times, and added about 1,570 cells before it stopped
at -0.096 ns (RSZ-0064). The release run, 75 minutes behind build 2's
clone, was stopped at that point, since it could not end within the
session; build 2's clone was left to run (at nice 10, beside the scratch
sessions below) and finished the top:

.. code-block:: text

   dinant_hcu  route stage     3 h 4 min, most of it in the hold repair
               ECO round 1     extracted: setup -1.731 ns, hold +0.019 ns, 114 electrical
                               violations; after repair (estimate) setup -0.396 ns;
                               71 cells added, 185 resized
               ECO round 2     extracted: setup -0.418 ns, hold +0.060 ns, 16 electrical
                               violations; after repair (estimate) setup +0.442 ns;
                               1 cell added, 30 resized
               final           setup +0.41 ns slow, hold +0.06 ns fast
                               clk_core register skew 0.415 ns slow, 0.248 ns fast
                               clk_ring register skew 0.054 ns slow
                               hold buffers 4.58% of 497,567 um2 of standard cells
                               (0.83% in run top_regions), utilization 41.0%
               ECO and finish  17 minutes

That clone's make then stopped in the hand-off: its folder still held the
single-corner SDC files of build 1, which the manifest refuses as files
that are not delivered. A clean build folder has none.

Sign-off of build 3's databases, at the release bars, from a checkout of
f877df2 in that clone (``signoff run signoff/LEVEL.toml --release -j 6``,
each level with its own ``--out``, no ``--record``), then ``make -k
flat-timing target-checks four-state THREADS=6``:

.. code-block:: text

   hcu_lane     SIGNOFF PASS hcu_lane: 28 passed; not applicable: lock, frozen, macros,
                rebuilt, levels, faults (in 9.5 minutes)
                setup_slack_ns=0.094429 hold_slack_ns=0.054768 power_mw=31.56
                record 17 of 17 against runs/signoff.csv
   dinant_hcu   SIGNOFF FAIL dinant_hcu: 27 passed; failed: electrical, levels, record
                (in 20.6 minutes)
                electrical 17 of 19: capacitance/func and /shift at the slow corner,
                  u_queue/population[169]$_DFFE_PN0P_/Q 300.3 fF (at most 300)
                levels: it read the lane's earlier drc and lvs run, which says PARTIAL,
                  from the folder of that run; make signoff writes the lane's whole
                  run there
                record: runs/signoff.csv has no dinant_hcu row; make signoff records it
                setup_slack_ns=0.41363 hold_slack_ns=0.059649 power_mw=19.855
                drc 3 of 3 (main decks; the release bars leave the extra ones out),
                lvs 11 of 11, mutants 2 of 2, gatesim 24 of 24, ir 2 of 2
   flat timing  FLAT TIMING PASS
                func slow: setup +0.1278 ns; fast: hold +0.0597 ns; shift fast: hold +0.0596 ns
                clk_core insertion 4.1887 ns, skew 0.4426 ns, lane pins 0.0188 ns,
                port-register spread 0.2866 ns
                clk_ring insertion 2.6359 ns, skew 0.2460 ns, lane pins 0.0599 ns
   own checks   SCAN SHIFT PASS hcu_lane 3 chains, dinant_hcu 15 chains;
                HOLD SHARE PASS 1.18% flat, 0.52% lane; LANE UTILIZATION PASS 62.4%;
                LANE CHANNELS PASS 40.32 um; XCHECK PASS both levels

Sign-off's lock check reported nothing to compare in that clone. The flow's
own final timing on the top shows the same net at 0.3003 pF; it was not on
the second ECO round's list of violators, nor routed again by it.

Cause, read on the tree database with scratch sessions (global route as the
route stage runs it, then timing at both corners):

.. code-block:: text

   worst hold path   u_queue/g_level[7].head_a_q[12] -> u_queue/u_walk/g_level[7].head_a_q[12]
                     -0.417 ns fast; the capture clock's channel tree root
                     (clkbuf_0_clk_core_channel_out) took 0.423 ns
   channel branch    last delay cell sg13g2_buf_4 beside the tap drove the tree's two
                     roots 854 um away (half perimeter); global route 1,058 um
   register branch   last delay cell sg13g2_buf_4 drove two roots over 1,212 um
   arrivals, slow    placement estimate: band register 4.096 ns, channel register 4.162 ns
                     global route:       band register 3.777 ns, channel register 4.920 ns
   branch means at   lane flops 3.647 ns; band 3.701, channel 4.112, banks 4.054,
   global route      ports 4.023 ns

The tree stage delays each branch on placement estimates, and global
routing takes the long clock wires in and around the bank channel well
past their length, so the branches that feed the channel and the banks
came 0.4 to 0.5 ns late on the parasitics that the route stage's repair
reads. The top of run top_regions had the same structure; its channel
branch took three delay cells, whose last drove the same wire, and its
hold at global route was -0.179 ns. The build is deterministic, so the
next build of the same commit fails the same way.

Trials, each on build 3's placement (3_place.odb) or tree database, to
global route and timing:

.. code-block:: text

   trial                                            hold at global route, fast
   as built (f877df2)                               -0.417 ns, 1,205 endpoints
   delay cells and a root driver at the mean        -0.40 ns; the wire from the tap to the cells
   place of the roots                               in the bank channel routed 1,526 um for 530 um
   root driver (sg13g2_buf_16) after the delay      -0.38 ns, 1,098 endpoints; the banks' branch
   cells where the roots are over 100 um away       now late
   branches balanced again at global route          -0.34 ns, 344 endpoints; the channel's delay
   (the ECO's procedure), tree as built             cells at their smallest, still 0.29 ns late
   root driver and balance at global route          -0.30 ns, 98 endpoints, but repair_design then
   in the same session                              stopped on EST-0104 (see below)
   root driver, balance at global route in a        balance: -0.39 -> -0.31 ns; the route stage's own
   session of its own on SPEF written from the      global route: setup -2.62 ns, hold -0.27 ns at
   global-route estimates                           345 endpoints (TNS -10.3 ns); its hold repair
                                                    had legalized 18 times and added 155 cells
                                                    in 35 minutes, and was stopped

Running the ECO's clock procedure inside the route stage stopped the stage:
any cell swap after ``estimate_parasitics -global_routing``, by
``swapMaster`` or by ``replace_cell``, made the next repair_design stop on
EST-0104 (inconsistent parasitics state), with or without an incremental
global route around the swap or a new estimate after it. The estimates also
went out of date with each swap, so that the procedure's figures disagreed
with each other (a lane-pin spread of 0.012 ns before and 0.044 ns after a
search that keeps only better sizes). Written as SPEF and read back, the
parasitics stay fixed while cells are swapped, as in the ECO, and swapping
a cell and back gave the same arrival. The balance therefore ran in a
session of its own, which wrote a database for the route stage.

None of these trials is in the flow: the last one cut the failing
endpoints to a third, but its hold repair still had the slow tail, a few
buffers to each legalization, and it was not run to its end. The release
candidate stays f877df2, whose flow gave the top above.

Build 4, commit dc9b203: the two flow fixes
-------------------------------------------

A fresh clone, first at 305985b (the ECO's capacitance margin), then
brought to dc9b203 (the route stage's clock session) before the top's
tree stage, with its build folder empty. Make built the lane to its views
and the top to its placement (``make top-place THREADS=8``). The top's
tree, route, ECO and finish stages and both GDS files were then run by
hand, with the commands and environment of the make recipes, since the
changed route script made the lane's route stage stale; the route script's
change leaves the lane's stage as it was. Sign-off at the release bars
(``signoff run signoff/LEVEL.toml --release``, no ``--record``) from a
checkout of cd107db in that clone.

.. code-block:: text

   hcu_lane     ECO round 1     no net within 5% of its capacitance limit; setup
                                -0.029 -> +0.095 ns, 3 cells added, 2 resized (as build 2)
                sign-off        SIGNOFF PASS hcu_lane: 28 passed, in 885 s;
                                setup_slack_ns=0.094429 hold_slack_ns=0.054768, the
                                figures of builds 2 and 3
   dinant_hcu   tree stage      4 minutes; setup +0.08 ns, hold +0.05 ns on placement estimates
                route, first    2 minutes; global route, tree as built: hold -0.419 ns at
                session         1,005 endpoints (on the estimates read back as SPEF);
                                after the balance -0.374 ns at 126 endpoints
                                channel branch 4.087 -> 3.656 ns (lane flops 3.661 ns),
                                its delay cells now sg13g2_buf_16 and sg13g2_buf_8;
                                bank branch 4.028 -> 3.643 ns; port branch 3.993 -> 3.688 ns
                route stage     15 minutes (3 h 4 min in build 3); at global route
                                setup -3.75 ns, hold +0.05 ns; setup repair 149 endpoints,
                                hold repair 1 endpoint and 1 buffer; 0 router violations
                ECO round 1     extracted: setup -1.441 ns, hold +0.047 ns, 71 electrical
                                violations; 63 long nets buffered, 13 of them within 5% of
                                their capacitance limit; 66 cells added, 121 resized
                ECO round 2     extracted: setup +0.367 ns, hold +0.052 ns, 21 electrical
                                violations (20 nets held out as over the fanout limit only
                                by antenna diodes); 2 cells added, 7 resized
                final           setup +0.45 ns slow, hold +0.05 ns fast
                                clk_core register skew 0.258 ns slow, 0.142 ns fast
                                clk_ring register skew 0.049 ns slow
                                hold buffers 0.45% (4.58% in build 3), utilization 40.8%
                ECO and finish  23 minutes

The route stage's first session reads its hold figures on the estimates
written as SPEF and read back, which differ from the route stage's own
estimates: on the same global route the route stage read +0.05 ns. The
balance's branch means are what it acts on; on the extraction the ECO's
clock procedure found the branches 0.06 to 0.35 ns early and delayed them
again (channel 3.346 -> 3.670 ns, banks 3.378 -> 3.764 ns, against 3.692 ns
at the lane flops), so the global-route estimates of those wires are
pessimistic, and the ECO's balance on the extraction stays the last word.

Sign-off of build 4's databases at the release bars, from a checkout of
cd107db in that clone (each level with its own ``--out``; the lane's run
copied to ``build/signoff/hcu_lane`` for the top's levels check):

.. code-block:: text

   hcu_lane     SIGNOFF PASS hcu_lane: 28 passed; not applicable: lock, frozen, macros,
                rebuilt, levels, faults (885 s)
   dinant_hcu   SIGNOFF FAIL dinant_hcu: 29 passed; failed: record; not applicable:
                lock, frozen, rebuilt, faults (1,270 s)
                record: runs/signoff.csv has no row for dinant_hcu (make signoff's
                --record writes it)
                electrical 19 of 19, slack 36 of 36, clocks 16 of 16, lvs 11 of 11,
                drc 3 of 3 (main decks), ir 2 of 2, mutants 2 of 2, gatesim 24 of 24,
                levels 1 of 1
                setup_slack_ns=0.45822 hold_slack_ns=0.051802 power_mw=145.92 (the
                four lanes' 31.56 mW each from the lane's run and 19.68 mW of the top's
                own instances)

The capacitance item of build 3 passes. Sign-off's lock check reported
nothing to compare in that clone; the release run at cd107db runs where
it applies.
