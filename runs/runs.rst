Runs
====

One row a run. Slack is at the slow corner with 5% derates and 0.3 ns setup
uncertainty, hold at the fast corner where a clock tree exists. The records
beside this file give the causes and fixes.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - first_synthesis
     - both
     - df6d3d5
     - synthesis
     - not timed
     - not timed
     - not timed
     - none
     - not run
     - lane 539,541 um2, top 313,582 um2 of cells
   * - trial_placement
     - hcu_lane
     - 05cc164
     - placement
     - -0.35 ns
     - -14.99 ns
     - +0.09 ns (ideal clocks)
     - not routed
     - not run
     - 61.5% of 1,286.88 x 858.06 um
   * - trial_placement
     - dinant_hcu
     - 05cc164
     - placement
     - -0.20 ns
     - -0.20 ns
     - +0.14 ns (ideal clocks)
     - not routed
     - not run
     - 41.3% of 5,468.16 x 2,734.08 um
   * - lane_backend
     - hcu_lane
     - working tree of 05cc164 with the static outline of 8f1f010
     - detailed route
     - -0.03 ns after the tree, -2.73 ns routed and not extracted
     - -0.12 ns after the tree
     - +0.03 ns routed
     - none left after extra global-route passes
     - 0 router violations, antennas 0; KLayout DRC not run
     - 735,581 um2 of cells, 71% after routing
   * - lane_closure, first route
     - hcu_lane
     - 2182f23
     - detailed route, extracted
     - -0.73 ns
     - not read
     - +0.01 ns
     - none
     - 0 router violations
     - 61.6% of 1,360.80 x 907.20 um
   * - lane_closure, repair and full second route
     - hcu_lane
     - 3c3ec55
     - final, extracted
     - -2.03 ns
     - -292.9 ns
     - +0.03 ns
     - none
     - 0 router violations
     - 61.6%
   * - lane_closure, sign-off
     - hcu_lane
     - this record's commit
     - GDS, sign-off
     - -2.875 ns
     - 953 endpoints
     - +0.030 ns
     - none
     - 0 (KLayout DRC), LVS match
     - 61.6%
   * - top_clock_tree
     - dinant_hcu
     - f9736f5 (scratch)
     - final, extracted
     - +0.36 ns
     - 0
     - +0.05 ns
     - none
     - 0 router violations
     - 40.8% with lanes
   * - top_backend
     - dinant_hcu
     - this record's commit
     - GDS
     - -0.39 ns (flow, nominal RC)
     - not read
     - +0.17 ns slow
     - none
     - 0 router violations; KLayout DRC see record
     - 40.8% of 5,763.36 x 2,881.68 um with lanes
   * - lane_columns, first build
     - hcu_lane
     - a3e3538
     - detailed route, extracted
     - -0.979 ns (sign-off's corner scale)
     - not read
     - +0.047 ns
     - none
     - 0 router violations; 9 electrical violations
     - not finished
   * - lane_columns, ECO trials
     - hcu_lane
     - a3e3538 to c29eda7 (scratch)
     - ECO detailed route
     - one session: stopped at 263,735 router violations; guides put back: 517,455; after extraction: 526,015; four sessions: routed, -3.28 ns (sg13g2_buf_1)
     - not read
     - not read
     - not read
     - see record
     - not read
   * - lane_columns, second build
     - hcu_lane
     - c29eda7 (read-ahead RTL)
     - detailed route, extracted
     - -0.029 ns
     - not read
     - +0.060 ns
     - none
     - 0 router violations; 9 electrical violations
     - 62.4%
   * - lane_columns, ECO
     - hcu_lane
     - d85a75d and the antenna round of this record's commit
     - final, extracted
     - +0.10 ns
     - 0
     - +0.06 ns
     - none
     - 0 router violations, 0 electrical violations
     - 62.4% of 1,360.80 x 907.20 um
   * - top_balance, tree trials
     - dinant_hcu
     - a3e3538 to 28be7ab, lane views from the first build's tree
     - clock tree
     - -1.22, -0.29 and -0.19 ns (skew 1.575, 0.824, 0.978 ns)
     - -100.15, -0.55, -0.23 ns
     - +0.04, +0.04, +0.05 ns
     - not routed
     - not run
     - hold buffers 5.39%, 1.92%, 1.47%
   * - lane_signoff
     - hcu_lane
     - 1caa4a2, again at b6ec3ee
     - GDS, sign-off
     - +0.0959 ns
     - 0
     - +0.0627 ns
     - none
     - 0 (KLayout DRC, 862 rules), LVS match; SIGNOFF PASS
     - 62.4% of 1,360.80 x 907.20 um
   * - top_signoff
     - dinant_hcu
     - d97b636, on the lane of lane_signoff
     - GDS, sign-off
     - -0.2493 ns (5 endpoints)
     - -0.3846 ns
     - passes
     - none
     - 0 router violations; KLayout DRC passes with the extra rules (run --only drc, 17,387 s, recorded in top_regions); LVS match
     - 40.8% of 5,763.36 x 2,881.68 um with lanes
   * - top_regions
     - dinant_hcu
     - b23edab, on the lane of lane_signoff
     - GDS, sign-off without a DRC verdict
     - +0.33 ns (flow), +0.1387 ns flat
     - 0
     - +0.03 ns (flow), +0.0327 ns flat
     - none
     - 0 router violations; KLayout DRC passes with the extra rules (run --only drc, 15,746 s, next session); LVS match
     - 40.8% of 5,763.36 x 2,881.68 um with lanes
   * - clean_build, build 1
     - both
     - d667583
     - GDS
     - lane -0.11 ns; top +0.39 ns (flow)
     - not read
     - lane +0.06 ns, top +0.05 ns (flow)
     - none
     - not run
     - lane 62.4%, top 40.8%
   * - clean_build, build 2
     - hcu_lane
     - 3d2986c
     - GDS; sign-off slack, electrical and clocks
     - +0.094429 ns
     - 0
     - +0.054768 ns
     - none
     - not run
     - 62.4%
   * - clean_build, build 3
     - both
     - f877df2
     - GDS; sign-off at the release bars
     - lane +0.094429 ns; top +0.41363 ns, flat +0.1278 ns
     - 0
     - lane +0.054768 ns; top +0.059649 ns, flat +0.0597 ns
     - none
     - lane and top main decks pass; LVS match; top electrical fails (300.3 fF)
     - lane 62.4%, top 41.0%
   * - clean_build, build 4
     - both
     - dc9b203 (sign-off from cd107db)
     - GDS; sign-off at the release bars
     - lane +0.094429 ns; top +0.45822 ns
     - 0
     - lane +0.054768 ns; top +0.051802 ns
     - none
     - lane and top main decks pass; LVS match; top fails only record (no top row yet)
     - lane 62.4%, top 40.8%
   * - release_1_0
     - both
     - built at cd107db, signed off by make at 36aa8c0
     - GDS; SIGNOFF PASS at the release bars at both levels
     - lane +0.094429 ns; top +0.45822 ns; flat +0.1278 ns
     - 0
     - lane +0.054768 ns; top +0.051802 ns; flat +0.0518 ns
     - none
     - main decks pass at both levels; extra decks pass at both levels on the same GDS (--only drc; the top's by make drc-extra, 3 h 30 min); LVS match
     - lane 62.4%, top 40.8%
   * - lane_tree_trials, lane_s1
     - hcu_lane
     - 51594b7
     - clock tree (trials, release 1.0 placement and build b12's)
     - +0.06 ns (lane_s1, tree stage)
     - 0
     - +0.03 ns
     - not routed
     - not run
     - clock tree 24,529 um2 in lane_s1 (release 1.0: 79,830 um2)
   * - top_tree_trials
     - dinant_hcu
     - 51594b7, 617eee4
     - clock tree (top_b, top_g1, top_g2, topfp); global route (gr_a to gr_d)
     - +0.07 ns (top_g2, tree stage)
     - 0
     - +0.05 ns (top_g2); -0.057 ns at global route (gr_a)
     - none
     - not run
     - clock tree 26,967 um2 in top_g2 (release 1.0's tree: 57,961 um2)
   * - release_1_1_builds, b13
     - hcu_lane
     - 51594b7
     - GDS; sign-off in a folder of its own
     - +0.11292 ns
     - 0
     - +0.048236 ns
     - none
     - main decks pass, LVS match; clocks fail (typical-corner clock slew 228.55 ps)
     - 61.2%
   * - release_1_1_builds, t13
     - dinant_hcu
     - 51594b7
     - route stage, stopped (GRT-0232 after hold repair)
     - -2.59 ns at global route
     - not read
     - -0.263 ns at global route
     - none at the first global route
     - not run
     - not routed
   * - release_1_1_builds, b15 and t15
     - both
     - 617eee4
     - GDS; sign-off record runs; flat timing and own checks
     - lane +0.111941 ns; top +0.43 ns (flow); flat +0.1119 ns
     - 0
     - lane +0.051503 ns; top +0.05 ns (flow); flat +0.0515 ns
     - none
     - main decks pass at both levels, LVS match; SIGNOFF PASS at the release bars at both levels in folders of their own; extra decks not run
     - lane 61.2%, top 41.4%
   * - release_1_1
     - both
     - 84f313b
     - GDS; SIGNOFF PASS at the release bars at both levels, goals included;
       flat clk_ring port-register spread 0.3948 ns on the specification's
       port registers, over 0.3 ns (checked after the run), so not a release
     - lane +0.111941 ns; top +0.433496 ns; flat +0.1119 ns
     - 0
     - lane +0.051503 ns; top +0.052423 ns; flat +0.0515 ns
     - none
     - main decks pass at both levels; lane extra decks pass on the same GDS (--only drc, 855 s); top extra decks pass on the same GDS (make drc-extra, 3 h 21 min); LVS match
     - lane 61.2%, top 41.4%
   * - release_1_1, builds b16 and t16
     - both
     - 0cffd12
     - GDS; SIGNOFF PASS at the release bars at both levels in folders of
       their own; flat timing (specification's port registers) and own checks pass
     - lane +0.036198 ns; top +0.468139 ns; flat +0.0362 ns
     - 0
     - lane +0.053296 ns; top +0.042847 ns; flat +0.0428 ns
     - none
     - main decks pass at both levels, LVS match; extra decks not run
     - lane 61.2%, top 41.4%
   * - release_1_1b (release 1.1)
     - both
     - 211d178
     - GDS; SIGNOFF PASS at the release bars at both levels, goals
       included; flat timing (specification's port registers) and own
       checks pass; the databases of builds b16 and t16, byte for byte
     - lane +0.036198 ns; top +0.468139 ns; flat +0.0362 ns
     - 0
     - lane +0.053296 ns; top +0.042847 ns; flat +0.0428 ns
     - none
     - main decks pass at both levels; extra decks pass on the same GDS, the lane's by --only drc (863 s), the top's by make drc-extra in a second run, alone (9,951 s; the first failed, deck extra0 killed for want of memory beside the top's sign-off); LVS match
     - lane 61.2%, top 41.4%
   * - gated_root_trial
     - both
     - fd4311d and a change not committed
     - lane to GDS, SIGNOFF PASS at the release bars in a folder of its
       own; top stopped in its route stage (GRT-0232, congestion too high)
     - lane +0.030917 ns; top not routed
     - 0
     - lane +0.037600 ns
     - top: too high after hold repair at global route
     - lane main decks pass, LVS match; top not run
     - lane 61.2%
   * - spare_trial
     - both
     - dbeef0e
     - lane: placement, tree and global route; top: placement
     - lane -0.05 ns placed, +0.02 ns after the tree, -1.139 ns at global
       route before repair; top +0.01 ns placed
     - not read
     - lane +0.014 ns at global route
     - none
     - not run
     - lane 59% placed with 8,896 um2 of islands; top 37 islands, 5,973 um2
   * - release_1_2_base, build b17
     - both
     - dbeef0e, top rebuilt at 45480c7
     - GDS; SIGNOFF PASS at the release bars at both levels in folders of
       their own; flat timing and own checks pass; the top's first build
       failed the area report's spare bound (1.61%)
     - lane +0.071492 ns; top +0.367809 ns; flat +0.0715 ns
     - 0
     - lane +0.045569 ns; top +0.081592 ns; flat +0.0456 ns
     - none
     - main decks pass at both levels; lane extra decks pass in its whole
       run (878 s); top extra decks not run; LVS match
     - lane 62.0%, top 41.4%
   * - eco_stage
     - hcu_lane
     - working tree after 8f3da48
     - mapping onto islands 24 and 31; the ECO's route among held wiring
       ends with 14 to 58 Metal2 faults; no ECO lane
     - not timed
     - not timed
     - not timed
     - not applicable
     - router faults on Metal2 over island 24
     - not applicable
   * - lane_budgets, build b18
     - both
     - ab11d0b with the delay budgets of 9d672c3
     - GDS at both levels; lane SIGNOFF PASS at the release bars (build
       b17's layout); the boundary check on the top found the lane outputs'
       real loads (up to 0.351 pF) against their 20 fF budget
     - lane +0.071492 ns
     - 0
     - lane +0.045569 ns
     - none
     - lane main and extra decks pass in its whole run; top not judged
     - lane 62.0%
   * - lane_budgets, build b19
     - both
     - 9d672c3
     - GDS at both levels (the top twice: the first without the views'
       load limits failed three load budgets); SIGNOFF PASS at the release
       bars at both levels; flat timing, the boundary check and the own
       checks pass
     - lane +0.170792 ns; top +0.448488 ns; flat +0.1712 ns
     - 0
     - lane +0.056032 ns; top +0.037295 ns; flat +0.0373 ns
     - none
     - main decks pass at both levels; lane extra decks pass in its whole
       run (1,297 s); top extra decks not run; LVS match
     - lane 62.1%, top 41.4%
   * - eco_stage, on build b18's lane
     - hcu_lane
     - 8d9a3c0
     - ECO lane to GDS and views; routed clean with no base cell changed,
       Metal1 to Metal3 only, 33 nets rerouted, latencies equal; misses
       setup
     - -1.73 ns (flow final report)
     - not read
     - not read
     - none
     - route clean; decks not run
     - not applicable
   * - signoff_b9457e5, build b20
     - both
     - b9457e5 (lane placement at 34e9926, the same stage inputs)
     - ``make signoff`` from a clean checkout: the lane routed, then its
       post-route ECO session stopped with a segmentation fault in
       ``repair_timing`` (the global router's incremental update)
     - lane +0.009 ns on the route's extraction
     - not read
     - lane +0.058 ns on the route's extraction
     - none
     - not run
     - not applicable
   * - signoff_b7152a1, build b20
     - both
     - b7152a1
     - ``make signoff`` with no arguments, from the lane's ECO on: SIGNOFF
       PASS at the release bars at both levels; flat timing, the own checks,
       the four-state check and the boundary check pass; budgets and
       hand-off written
     - lane +0.041275 ns; top +0.419323 ns; flat +0.0413 ns
     - 0
     - lane +0.058491 ns; top +0.068647 ns; flat +0.0585 ns
     - none
     - main decks pass at both levels; lane extra decks pass in a run of
       their own (734 s); top extra decks not run; LVS match
     - lane 62.1%, top 41.4%
   * - signoff_0a324c2, build b21
     - all four
     - 0a324c2
     - ``make signoff`` with no arguments from a clean checkout, the ECO
       levels included: SIGNOFF PASS ``hcu_lane`` and ``dinant_hcu``;
       the ECO stage stopped in its route (one short left), so SIGNOFF FAIL
       ``hcu_lane_eco`` and ``dinant_hcu_eco`` and the ECO's flat timing and
       own checks fail; make exit status 2
     - lane +0.170792 ns; top +0.448488 ns; flat +0.1712 ns; ECO not timed
     - 0
     - lane +0.056032 ns; top +0.037295 ns; flat +0.0373 ns
     - none
     - main decks pass at both base levels; extra decks not run; LVS match;
       ECO levels not checked (no ECO lane)
     - lane 62.1%, top 41.4%
