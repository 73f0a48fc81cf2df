Release 1.0
===========

The release run of Dinant-HCU: both levels built to GDS by one ``make
signoff SIGNOFF_RUN=release_1_0 THREADS=8`` in a fresh clone of main, with
its build folder empty, placed where sign-off's lock check applies. Slack
is sign-off's unless a line says otherwise.

Runs
----

.. code-block:: text

   attempt 1   commit cd107db, started 22:26, fresh clone, empty build folder
               make backend: both levels to GDS, pictures and hand-off, exit 0
               (22:26 to 00:12)
               sign-off: SIGNOFF ERROR at both levels, at once: "CI and releases
               compare figures with the record; write it in a run of your own"
               (the recipe passed --record with --release); the budgets then found
               no sign-off reports; flat timing and the own checks ran and passed
   fix         c99d5a0 and e14d741: make signoff runs --release alone; make
               signoff-record writes the record in runs of their own, the lane
               first in its usual folder
   record      the top's 17 main figures written from the attempt's databases by
               signoff run --record --only bench,size,placement,routing,power,slack,
               constrained,exceptions (after the lane's --release run there, which the
               top's power reads); committed in 36aa8c0
   attempt 2   commit 36aa8c0, the same clone and build folder, started 01:15
               make backend rebuilt nothing but the hand-off's manifest: no stage's
               inputs differ in content between cd107db and 36aa8c0 (the changes are
               the Makefile's sign-off recipes, the record and the pictures)

So the databases signed off here were built by one make call from a clean
checkout of cd107db, and signed off by ``make signoff`` at 36aa8c0, whose
flow is the same. They are byte for byte those of run clean_build, build 4
(same sha256 for the lane's 6_final.odb and the top's 4_cts.odb and
5_route.odb; the flat timing reports are the same).

Stage wall times of attempt 1, from the end of each stage's log (8 threads):

.. code-block:: text

   hcu_lane    synthesis 31 s, floorplan 4 s, placement 1 min 45 s, clock tree 2 min,
               route 38 min 7 s, ECO (two rounds) 11 min 3 s, final 49 s, GDS 4 s,
               views (lef, slow, fast, typical) 55 s
   dinant_hcu  synthesis 28 s, floorplan 8 s, placement 1 min 10 s, clock tree 3 min 42 s,
               route clock session 1 min 54 s, route 11 min 27 s, ECO (two rounds)
               18 min 24 s, final 50 s, GDS 12 s
   both        pictures and hand-off to 00:12; make backend 1 h 46 min in all

Flow figures
------------

.. code-block:: text

   hcu_lane    ECO round 1   setup -0.029 -> +0.095 ns, 3 cells added, 2 resized
               ECO round 2   setup +0.098 ns, nothing changed
               final         setup +0.09 ns slow, hold +0.05 ns fast
                             clk_core mean arrival 2.124 ns, skew 0.257 ns slow
                             published latency clk_core 1.693 ns, clk_ring 0.660 ns
                             hold buffers 0.52%, utilization 62.4%
   dinant_hcu  route clock   global route, tree as built: hold -0.419 ns at 1,005
               session       endpoints; balanced: -0.374 ns at 126 (estimates read back)
               route stage   global route setup -3.75 ns, hold +0.05 ns; hold repair
                             1 endpoint, 1 buffer; 0 router violations
               ECO round 1   extracted setup -1.441 ns, hold +0.047 ns, 71 electrical
                             violations; 63 long nets buffered, 13 of them within 5%
                             of their capacitance limit; 66 cells added, 121 resized
               ECO round 2   extracted setup +0.367 ns, hold +0.052 ns; 2 cells added,
                             7 resized
               final         setup +0.45 ns slow, hold +0.05 ns fast
                             clk_core register skew 0.258 ns slow, 0.142 ns fast
                             clk_ring register skew 0.049 ns slow
                             hold buffers 0.45%, utilization 40.8%

Verdicts
--------

``make signoff SIGNOFF_RUN=release_1_0 THREADS=8`` at 36aa8c0 ended with
exit status 0 at 01:50 (35 minutes). The lines that sign-off printed last:

.. code-block:: text

   hcu_lane     SIGNOFF PASS hcu_lane: 29 passed; not applicable: frozen, macros, rebuilt,
                levels, faults
                lock 2 of 2, record 17 of 17, slack 36 of 36, electrical 19 of 19,
                clocks 16 of 16, drc 3 of 3 (main decks), lvs 8 of 8, ir 2 of 2,
                mutants 2 of 2, gatesim 24 of 24
                setup_slack_ns=0.094429 hold_slack_ns=0.054768 power_mw=31.56
                die_area_um2=1.2345e+06
   dinant_hcu   SIGNOFF PASS dinant_hcu: 31 passed; not applicable: frozen, rebuilt, faults
                lock 2 of 2, record 19 of 19, slack 36 of 36, electrical 19 of 19,
                clocks 16 of 16, drc 3 of 3 (main decks; "the kit's extra rules were not
                run: this is a release of over 10,000 cells"), lvs 11 of 11, ir 2 of 2,
                mutants 2 of 2, gatesim 24 of 24, levels 1 of 1, macros 11 of 11
                setup_slack_ns=0.45822 hold_slack_ns=0.051802 power_mw=145.92 (each
                hcu_lane counted with the 31.56 mW of its own run)
                die_area_um2=1.6608e+07

Figures from the two runs' reports: lane clock mean arrival 2.124 ns, skew
0.257 ns, port skew 0.165 ns, clock slew 83.9 ps; top clock mean arrival
3.710 ns, skew 0.258 ns, port skew 0.117 ns, clock slew 91.1 ps; IR drop
0.0997% (1.196 mV) in the lane and 0.074% (0.893 mV) at the top, the worst
rail of each; mutants of the default draw lane 30 of 30 and 19 of 20 of
control (survivor 93: the corrector's adder operand clock gate's enable
stuck at 1), top 30 of 30 and 20 of 20; coverage lane 98.7% lines and
98.3% branches, top 98.6% and 98.2%.

Then ``make budgets`` wrote doc/partition_budgets.csv and .rst (25 rows,
33 figures from this run), and ``make handoff`` wrote the hand-off again:
29 files and 29 logs, its manifest naming commit 36aa8c0 with the tree
dirty by those two generated files, which are committed after the run.
GDS checksums (build/signoff/gds.sha256): lane 165d1a78...e420, top
7cfeb821...b3b, the same as attempt 1's.

Own checks
----------

``make -k flat-timing target-checks four-state`` inside make signoff (the
same lines in attempt 1 at cd107db):

.. code-block:: text

   FLAT TIMING PASS
   mode   corner     setup      hold  clock     insertion    skew port_spread lane_pins
   func   slow     0.1278    0.1966  clk_core     4.1352  0.3446      0.2648    0.0185
   func   slow     0.1278    0.1966  clk_ring     2.6584  0.1508      0.1217    0.0621
   func   fast     3.1663    0.0518  clk_core     1.8032  0.1798      0.0991    0.0134
   func   fast     3.1663    0.0518  clk_ring     1.1601  0.0489      0.0299    0.0157
   shift  slow     7.3641    0.1966  clk_core     4.1352  0.3446      0.2648    0.0185
   shift  slow     7.3641    0.1966  clk_ring     2.6584  0.1508      0.1217    0.0621
   shift  fast     9.0479    0.0518  clk_core     1.8032  0.1798      0.0991    0.0134
   shift  fast     9.0479    0.0518  clk_ring     1.1601  0.0489      0.0299    0.0157
   SCAN SHIFT PASS hcu_lane: 3 chains shift their traced length
   SCAN SHIFT PASS dinant_hcu: 15 chains shift their traced length
   HOLD SHARE PASS: 0.59% of standard-cell area, flat, dinant_hcu and 4 x hcu_lane, limit 10.0%
   HOLD SHARE PASS: 0.52% of standard-cell area, hcu_lane, limit 10.0%
   LANE UTILIZATION PASS: 62.4% of the core, target 62% within 2 points
   LANE CHANNELS PASS: u_lane0-u_lane1 40.32, u_lane1-u_lane2 40.32, u_lane2-u_lane3 40.32 um, limit 50.0 um
   XCHECK PASS hcu_lane: 5 control outputs known in every sample, 400 clk_core cycles after release
   XCHECK PASS dinant_hcu: 11 control outputs known in every sample, 400 clk_core cycles after release

Against the README's earlier figures
------------------------------------

The README quoted runs lane_signoff, lane_columns and top_regions before
this run. Sign-off's record tolerance is 2% (of the period for a slack,
0.2 ns).

.. list-table::
   :header-rows: 1

   * - Figure
     - Earlier (run)
     - release_1_0
     - Cause of the difference
   * - lane setup, hold
     - +0.0959 ns, +0.0627 ns (lane_signoff)
     - +0.094429 ns, +0.054768 ns
     - within tolerance; the ECO routes the lane's port nets again (run
       clean_build, build 2)
   * - lane mean arrival, published latency
     - 2.247 ns, 1.711 ns (lane_signoff, lane_columns)
     - 2.124 ns, 1.693 ns
     - the clock port nets routed again by the ECO (run clean_build, build 2)
   * - lane skew, port skew
     - 0.260 ns, 0.152 ns (lane_signoff)
     - 0.257 ns, 0.165 ns
     - same cause
   * - lane IR drop, power
     - 0.100%, 31.58 mW (lane_signoff)
     - 0.0997%, 31.56 mW
     - within tolerance
   * - top setup, hold (flow)
     - +0.33 ns, +0.03 ns (top_regions)
     - +0.45 ns, +0.05 ns
     - a new build: the route stage's clock balance and the ECO's near-limit
       buffering; hold repair at global route 1 endpoint
   * - top hold buffers
     - 0.83% (top_regions)
     - 0.45%
     - fewer hold misses at global route after the clock balance
   * - top IR drop
     - 0.07% (top_regions)
     - 0.074% (0.893 mV)
     - within tolerance
   * - flat setup, hold
     - +0.1387 ns, +0.0327 ns (top_regions)
     - +0.1278 ns, +0.0518 ns
     - setup within tolerance, its worst path inside lane 2 (corrector);
       hold: the top's new build
   * - flat clk_core insertion, skew
     - 4.225 ns, 0.410 ns (top_regions)
     - 4.135 ns, 0.345 ns
     - the lane's mean arrival fell by 0.12 ns (above), and the top's
       trees balance to the lane's published latency
   * - flat clk_ring insertion, skew
     - 2.548 ns, 0.155 ns (top_regions)
     - 2.658 ns, 0.151 ns
     - insertion: not analysed (within the 5.1 ns limit); skew within
       tolerance
   * - lane clock-pin spread
     - clk_core 0.034 ns, clk_ring 0.060 ns (top_regions)
     - 0.019 ns, 0.062 ns
     - the ECO's sizes of the lane branches' last buffers (clk_core lane
       pins 0.109 -> 0.020 ns in its first round)
   * - port-register spread
     - 0.286 ns (top_regions)
     - 0.265 ns
     - the top's new balance
   * - hold share flat
     - 0.64% (top_regions)
     - 0.59%
     - fewer hold buffers at the top
   * - top coverage
     - 98.47% lines, 97.70% branches
     - 98.6%, 98.2%
     - the benches' tests for the seed 2 and seed 3 survivors (4b38e8c,
       c4b41df)

Extra DRC decks
---------------

The release bars leave the kit's extra DRC rules out at levels of over
10,000 cells, so both levels' sign-off DRC above ran the main decks.

.. code-block:: text

   hcu_lane    signoff run signoff/hcu_lane.toml --only drc -j 3, own --out, on the
               release GDS (sha256 165d1a78...e420 before and after, sha256sum -c OK)
               PASS drc 3 of 3 items passed, 1,020 s: ran 862 KLayout rules,
               0 violations; note: density was not checked
   dinant_hcu  make drc-extra THREADS=8 in the release clone at 36aa8c0, build folder
               of the release run, started 02:22 the next day: signoff run
               signoff/dinant_hcu.toml --only drc -j 8, own --out, on the release GDS
               (sha256 7cfeb821...b3b before and after, sha256sum --check OK)
               PASS drc 3 of 3 items passed, 12,626 s: 0 violations; notes: hcu_lane a
               black box (passed in the release run's lane report), the banks the
               kit's black boxes, density was not checked
               make drc-extra ended at 05:53 with exit status 0, 3 h 31 min in all

Each deck of the top's run, from its log's start and its marker file's
time. Sign-off ran four decks at a time and the latch-up deck on one
thread, flat.

.. code-block:: text

   deck     time              markers
   extra0   1 h 42 min        0
   extra1   16 min            0
   extra2   9 min             0
   extra3   10 min            0
   extra4   3 h 25 min        0          latch-up rules, one thread, flat
   extra5   9 min             0
   wells    12 min            0
   front    8 min             0
   back     6 min             0

Neither level's run checked the kit's density rules ("density was not
checked"), which apply after metal fill. The block carries no metal fill,
so its density is left to the chip's fill.

Other mutant draws
------------------

``signoff run signoff/LEVEL.toml --only mutants --seed N -j 3`` in the
release clone at 36aa8c0, each with its own ``--out``, after make signoff:

.. code-block:: text

   hcu_lane    seed 2   29 of 30 (96.7%), control 19 of 20 (95%); survivors 14, 96
               seed 3   29 of 30 (96.7%), control 19 of 20 (95%); survivors 7, 95
   dinant_hcu  seed 2   28 of 30 (93.3%, 2 others proved equivalent), control 20 of 20;
                        survivors 8 (the corrector's scale overflow condition), 12 (a
                        bank's '!write' stuck at 1)
               seed 3   27 of 30 (90%), control 18 of 20 (90%); survivors 18, 19, 26,
                        90, 99

The scores are those that the README gave before this run. The
specification, Verification, gives the argument for each survivor.

CI on c88605b: ``.ci/run`` with an empty HOME in a fresh clone, 12 passed,
0 failed, in 647 s. The same on c895cce, after the extra decks'
verdict was written into the documents: 12 passed, 0 failed, in 558 s.
