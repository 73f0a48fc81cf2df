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

Build b13
---------

The lane on its new outline, 1,292.64 x 861.84 um (1,114,048 um2), with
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
behind ``sg13g2_buf_4`` leaves (2.025 ns). The cause of the growth was not
found in this build; it is listed among the open items.
