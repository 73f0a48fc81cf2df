Release 1.1 builds
==================

Full builds of the release 1.1 flow, in one build folder under /var/cache
linked as build/, each started with ``make`` at eight threads
(``THREADS=8``) and rebuilding the stages whose inputs changed in content.
Area is from ``flow/scripts/area_classes.py``, flow figures from each
stage's own reports, and sign-off figures from ``signoff run`` in a folder of
its own (``--out build/try/LEVEL``), not a release run.

Builds
------

.. list-table::
   :header-rows: 1

   * - Build
     - Commit
     - Level
     - Change
     - Outcome
   * - b11
     - 1412729
     - hcu_lane
     - grouped ties, tree_t3, release 1.0's outline
     - routed (0 DRC, 0 antenna), stopped at the ECO's extraction on escaped
       leaf net names (runs/tie_groups.rst)
   * - b12
     - ea14557
     - hcu_lane
     - tree_t10, growth factor 1.13
     - tree stage: 654,432 um2 of cells, clock tree 29,905 um2; stopped in
       its route for b13 (runs/lane_tree_trials.rst)
   * - b13
     - 51594b7
     - hcu_lane
     - balance by subtrees
     - to GDS and views; sign-off FAIL on the clock slew (below)
   * - t13
     - 51594b7
     - dinant_hcu
     - grouped tree at the top, on b13
     - stopped in its route stage: GRT-0232 after hold repair
       (runs/top_tree_trials.rst)
   * - b14
     - working tree of 51594b7
     - hcu_lane
     - leaves cut at 100 um
     - tree stage: clock tree 60,494 um2 in 2,749 cells; stopped
   * - b15
     - 617eee4
     - hcu_lane
     - leaves over 250 um on sg13g2_buf_8
     - to GDS and views; sign-off passes every check but the record, then
       SIGNOFF PASS in the record run (below)
   * - t15
     - 617eee4
     - dinant_hcu
     - the top on b15, router's Metal3 adjustment 0.30
     - to GDS, pictures and hand-off (below)
   * - b16
     - 0cffd12
     - hcu_lane
     - the ring's port root taken out
     - to GDS and views; SIGNOFF PASS at the release bars
       (runs/release_1_1_first_run.rst); rebuilt byte for byte by the
       release run, release_1_1b (runs/release_1_1.rst)
   * - t16
     - 0cffd12
     - dinant_hcu
     - the top on b16
     - to GDS and hand-off; SIGNOFF PASS at the release bars
       (runs/release_1_1_first_run.rst); rebuilt by the release run,
       release_1_1b (runs/release_1_1.rst)

Build b13
---------

The lane on its new outline, 1,292.64 x 861.84 um (1,114,049 um2), with
grouped ties, tree_t10 and the balance by subtrees. Route 22 minutes, two
ECO rounds (2 cells added in the first, none in the second).

.. code-block:: text

   final (flow)   setup +0.11 ns slow, hold +0.05 ns fast
                  clk_core mean 2.001 ns, insertion 2.288 ns, skew 0.316 ns,
                  port window 0.071 ns (slow)
                  published latency clk_core 1.729 ns, clk_ring 0.595 ns
                  hold buffers 0.50%, cells 652,943 um2 in a core of
                  1,067,412 um2, utilization 61.2%
   6_final        clock tree 24,529 um2 (1,217 cells), 752 ties (5,458 um2)
   sign-off       signoff run signoff/hcu_lane.toml -j 6 --out build/try/hcu_lane
                  SIGNOFF FAIL hcu_lane: 27 passed; failed: clocks, record
                  setup_slack_ns=0.11292 hold_slack_ns=0.048236 power_mw=26.139
                  die_area_um2=1.114e+06 cell_area_um2=6.5294e+05
                  clocks: slew/func/typ_1p20V_25C 228.55 ps (at most 150),
                  64 of 5037 register clock pins over, the same in shift mode
                  record: die area, power and wire length differ from the
                  release 1.0 record by more than its tolerance, as expected
                  before make signoff-record

The flow's own electrical report listed 17 fanout violations; each of those
nets has 8 loads or fewer besides antenna diodes, which sign-off leaves
aside, and sign-off's electrical check passed (19 of 19). The 64 slow clock
pins sat below 9 ``sg13g2_buf_4`` leaves whose registers spread over 352 to
800 um (half perimeter), on gated nets of the output buffer's tails and the
record buffer's contexts.

Build b15
---------

As b13, with the leaves whose registers spread over more than 250 um on
``sg13g2_buf_8`` (149 of them). Tree stage: 649,728 um2 of cells, skew
0.290 ns, port window 0.120 ns, setup +0.10 and hold +0.05 ns. Two ECO rounds
(2 cells added, then none).

.. code-block:: text

   final (flow)   setup +0.11 ns slow, hold +0.05 ns fast
                  clk_core mean 1.946 ns, insertion 2.408 ns, skew 0.495 ns,
                  port window 0.154 ns (slow)
                  published latency clk_core 1.678 ns, clk_ring 0.607 ns
                  hold buffers 0.45%, cells 653,013 um2 in a core of
                  1,067,412 um2, utilization 61.2%
   6_final        clock tree 25,238 um2 (1,174 cells), 752 ties (5,458 um2)
   sign-off       signoff run signoff/hcu_lane.toml -j 6 --out build/try/hcu_lane
                  SIGNOFF FAIL hcu_lane (not signed off): 28 passed; failed: record
                  (cell, core and die area, power and wire length against the
                  release 1.0 record), goals 6 of 6, drc 3 of 3, lvs 8 of 8,
                  clocks 16 of 16
   record         signoff run signoff/hcu_lane.toml --record -j 6 --out build/signoff/hcu_lane
                  SIGNOFF PASS hcu_lane: 28 passed; record: 15 figures written
                  to runs/signoff.csv
                  setup_slack_ns=0.111941 hold_slack_ns=0.051503
                  power_mw=26.156 (clock 6.198) die_area_um2=1114048.8576
                  cell_area_um2=653013.4464 utilisation 61.18%
                  clock mean arrival 1.946 ns, skew 0.495 ns, port skew
                  0.329 ns, clock slew 128.4 ps; IR drop 0.117% (1.409 mV);
                  mutants 100% of all and 95% of control; coverage 98.7%
                  lines, 98.3% branches; 0 DRC violations

The lane's skew grew from 0.290 ns at the tree stage to 0.495 ns routed:
its earliest registers are the criterion's ``u_root_den`` exponent
registers (1.530 ns) and its latest the record buffer's context words
behind ``sg13g2_buf_4`` leaves (2.025 ns). At the tree stage, on placement
parasitics with the SDC's driver on the pin, the same context words were
the latest (1.958 ns) and the criterion's ``scaled`` registers behind an
``sg13g2_buf_8`` leaf the earliest (1.667 ns): routing moved the latest
registers 0.07 ns later and the ``u_root_den`` registers ahead of all the
others. The cause of the growth was not found in this build; it is listed
among the open items.

Build t15
---------

The top on the lane of build b15, with the grouped tree below the trunk and
branches and the router keeping 0.30 of Metal3 back. ``make backend
THREADS=8`` at 617eee4, which also wrote the pictures, the area reports and
the hand-off (29 files, every hand-off check passing).

.. code-block:: text

   tree stage     setup +0.06, hold +0.06 ns; clk_core skew 0.155 ns, port window
                  0.013 ns; lane flops 3.926 ns (pins plus 1.678 ns), top flops
                  3.896 ns; 311 balance cells; 416,873 um2 of cells
   route clock    global route, tree as built: setup -0.364 ns, hold -0.042 ns
                  at 58 endpoints; balanced: -0.042 ns at 57
   route stage    global route setup -0.54 ns, hold -0.04 ns; hold repair at 203
                  endpoints; 0 router violations
   ECO round 1    extracted setup -1.345 ns -> +0.359 ns, hold +0.052 ns;
                  48 cells added, 159 resized
   ECO round 2    extracted setup +0.273 -> +0.441 ns; 1 cell added, 16 resized
   final (flow)   setup +0.43 ns slow, hold +0.05 ns fast
                  clk_core mean 3.641 ns, skew 0.389 ns (slow); clk_ring skew
                  0.067 ns; hold buffers 1.13%
                  cells, lanes and banks 6,165,945 um2 in a core of
                  14,889,982 um2, utilization 41.4%
   6_final        clock tree 26,512 um2 (1,218 cells), 741 ties (5,378 um2)

Sign-off. The top's record run (``signoff run signoff/dinant_hcu.toml --record
-j 7 --out build/signoff/dinant_hcu``), made beside the lane's record run,
took the kit's extra DRC decks too, since it is not a release run; it was
stopped after an hour in them (extra0 and extra4 still running). Every group
that had ended passed: lock 3 of 3, design, size, structure, equiv 6 of 6,
crossings 7 of 7, bench 16 of 16, placement, antenna, grid, rtl, coverage,
parasitics, electrical 19 of 19, slack 36 of 36, corners, power, gatesim 24
of 24, macros 11 of 11, routing, clocks 16 of 16, constrained, exceptions,
sdc, ir (worst drop 0.06%, 0.703 mV), mutants 2 of 2 and lvs 11 of 11. Of
the DRC decks, front, back and wells and the extra decks 1, 2, 3 and 5 had
written empty report databases; this is not sign-off's DRC verdict, which
the stopped run did not give, and goals and record did not run. The record
was then written by a run of the figure groups alone, as for release 1.0:

.. code-block:: text

   signoff run signoff/dinant_hcu.toml --record -j 8 --out build/signoff/dinant_hcu \
     --only bench,size,placement,routing,power,slack,constrained,exceptions
   SIGNOFF PARTIAL dinant_hcu: 8 passed; record: 17 figures written to runs/signoff.csv
   die_area_um2=1.5077e+07 core_area_um2=1.489e+07 cell_area_um2=4.3497e+05
   power_mw=120.37 (clock 7.08; each lane counted with the 26.16 mW of its
   own run) setup_slack_ns=0.4335 hold_slack_ns=0.052423

A check at the release bars on the same databases (``signoff run
signoff/dinant_hcu.toml --release -j 8 --out build/try/dinant_hcu``, not the
release run) passed 30 groups, drc 3 of 3 (main decks, 1,328 s), lvs 11 of
11, mutants, gatesim, levels and goals 4 of 4 among them, and failed only
the record: the goals' own figures, ``top_cell_area_um2`` and
``top_power_mw``, had no rows, since the record run had left the goals group
out. The record was written again with ``goals`` added to the groups (19
figures), and ``make signoff-record`` now runs the top with these groups.

The checks at the release bars were then run again on the same databases,
each in a folder of its own (not the release run, which starts from a fresh
clone):

.. code-block:: text

   signoff run signoff/hcu_lane.toml --release -j 6 --out build/try/hcu_lane
   SIGNOFF PASS hcu_lane: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
     record 17 of 17, goals 6 of 6, drc 3 of 3 (main decks), lvs 8 of 8
   signoff run signoff/dinant_hcu.toml --release -j 8 --out build/try/dinant_hcu
   SIGNOFF PASS dinant_hcu: 31 passed; not applicable: frozen, rebuilt, faults
     record 21 of 21, goals 4 of 4, drc 3 of 3 (main decks), lvs 11 of 11,
     levels 1 of 1, macros 11 of 11

Flat timing and own checks
--------------------------

``make flat-timing THREADS=4`` on b15 and t15: FLAT TIMING PASS.

.. code-block:: text

   mode   corner     setup      hold  clock     insertion    skew port_spread lane_pins
   func   slow     0.1119    0.1553  clk_core     4.2175  0.5645      0.2231    0.0369
   func   slow     0.1119    0.1553  clk_ring     2.8395  0.3952      0.0791    0.0177
   func   fast     3.1903    0.0515  clk_core     1.7980  0.2056      0.0716    0.0087
   func   fast     3.1903    0.0515  clk_ring     1.2501  0.1737      0.0281    0.0060
   shift  slow     7.5711    0.1554  clk_core     4.2175  0.5645      0.2231    0.0369
   shift  fast     9.1166    0.0515  clk_core     1.7980  0.2056      0.0716    0.0087

``make -k target-checks four-state THREADS=4``:

.. code-block:: text

   SCAN SHIFT PASS hcu_lane: 3 chains shift their traced length
   SCAN SHIFT PASS dinant_hcu: 15 chains shift their traced length
   HOLD SHARE PASS: 0.69% of standard-cell area, flat, dinant_hcu and 4 x hcu_lane, limit 10.0%
   HOLD SHARE PASS: 0.65% of standard-cell area, hcu_lane, limit 10.0%
   LANE UTILIZATION PASS: 61.2% of the core, target 62% within 2 points
   LANE CHANNELS PASS: u_lane0-u_lane1 40.32, u_lane1-u_lane2 40.32, u_lane2-u_lane3 40.32 um, limit 50.0 um
   XCHECK PASS hcu_lane: 5 control outputs known in every sample
   XCHECK PASS dinant_hcu: 11 control outputs known in every sample

Against release 1.0
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run release_1_0)
     - b15 and t15
     - Cause
   * - lane cells after routing
     - 739,940 um2
     - 653,013 um2
     - ties 5,458 um2 in place of 35,613; clock tree 25,238 um2 in place of
       79,830
   * - lane die
     - 1,234,518 um2
     - 1,114,049 um2
     - growth factor 1.13 in place of 1.26
   * - lane power (clock)
     - 31.56 mW (11.22 mW)
     - 26.16 mW (6.20 mW)
     - fewer and smaller clock buffers, shorter wires
   * - lane setup, hold (sign-off)
     - +0.094429, +0.054768 ns
     - +0.111941, +0.051503 ns
     -
   * - lane clock mean, skew, port skew, slew (sign-off)
     - 2.124 ns, 0.257 ns, 0.165 ns, 83.9 ps
     - 1.946 ns, 0.495 ns, 0.329 ns, 128.4 ps
     - weaker leaves; the routed skew's growth is not explained
   * - published lane latency
     - 1.693, 0.660 ns
     - 1.678, 0.607 ns
     -
   * - top cells (sign-off)
     - 487,415 um2
     - 434,970 um2
     - ties 741 in place of 3,981; clock tree 26,512 um2 in place of 57,879
   * - top die
     - 16,608,159 um2
     - 15,076,639 um2
     - the lane row 272 um shorter
   * - top power
     - 145.92 mW
     - 120.37 mW
     - four lanes at 26.16 mW in place of 31.56, top clock 7.08 mW
   * - top setup, hold (sign-off)
     - +0.45822, +0.051802 ns
     - +0.4335, +0.052423 ns
     -
   * - flat setup, hold
     - +0.1278, +0.0518 ns
     - +0.1119, +0.0515 ns
     -
   * - flat clk_core insertion, skew, port spread
     - 4.135, 0.345, 0.265 ns
     - 4.218, 0.565, 0.223 ns
     - the lane's skew
   * - IR drop, lane and top
     - 0.100%, 0.074%
     - 0.117%, 0.06%
     -
   * - hold buffers, flat and lane (own check)
     - 0.59%, 0.52%
     - 0.69%, 0.65%
     -
