make signoff from a clean checkout (run signoff_b7152a1, build b20)
=====================================================================

``make signoff`` from a clean checkout of 34e9926 stopped at once with
"make signoff needs SIGNOFF_RUN, the name of the run record", and it took
the ECO lane and top as well, whose lane misses setup and which have no
rows in ``runs/signoff.csv``, so it could not pass. Since b9457e5
``SIGNOFF_RUN`` defaults to ``signoff_`` and the commit, ``THREADS`` to 8
(the thread count of the record), and ``make signoff`` signs off the base's
two levels; the ECO's steps are ``make signoff-eco``. This run is that
``make signoff`` with no arguments, on a machine with an empty
``/var/cache`` (no earlier build folder).

Runs
----

.. code-block:: text

   clone         git clone of main at 34e9926, build/ linked to an empty folder
                 (build b20)
   00:07-00:09   make lane-place THREADS=8 at 34e9926 (synthesis, floorplan,
                 placement)
   00:10-00:32   make signoff at b9457e5 (run signoff_b9457e5): the lane's clock
                 tree and route, then the lane's post-route ECO session stopped
                 with a segmentation fault (below); make exit status 2
   00:43-02:14   make signoff at b7152a1 (run signoff_b7152a1), no arguments:
                 the lane from its ECO (make redid the stages whose inputs
                 changed in content, the ECO on), the top from synthesis, both
                 sign-offs at the release bars, flat timing, the own checks, the
                 four-state check, the budgets and the hand-off; make printed no
                 error line (the exit status itself was not captured)

No stage input of the lane or the top differs in content between 34e9926
and b9457e5; b7152a1 changes ``flow/eco.tcl`` alone. Stage wall times at 8
threads, from the logs' times: lane synthesis ended 00:07:05, placement 1 min 44 s,
clock tree 3 min 6 s, route 19 min 19 s, ECO (two rounds) about 7 min 54 s,
final 32 s, views 30 s; top synthesis 21 s, placement 56 s, clock tree 2 min 11 s,
route clock session 33 s, route 27 min 12 s, ECO (two rounds) 9 min 40 s,
final 43 s, GDS 10 s. Sign-off of the lane 01:34 to 01:46, of the top to
02:07, flat timing to 02:09, then the own checks, the boundary check, the
budgets and the hand-off to 02:14.

The ECO session's crash
-----------------------

The lane's route left +0.009 ns of setup on its extraction, under the ECO's
0.02 ns setup margin, so the ECO's ``repair_timing`` made a move, and the
session stopped on its first cell sizing:

.. code-block:: text

   [INFO RSZ-0094] Found 1 endpoints with setup violations.
          0* |  ...  |    0.009 |      -95.5 |  ...  | u_corrector/read_value\[53\]$_DFF_P_/D
   Signal 11 received
    2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
    3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*)
    4# odb::dbInst::swapMaster(odb::dbMaster*)
    5# rsz::BaseMove::replaceCell(sta::Instance*, sta::LibertyCell const*)

It repeated on a second run of the same session. Probes on the same
database: ``swapMaster`` on the path's ``sg13g2_buf_1`` in a session with the
SPEF read passed, and so did ``repair_design``; ``repair_timing`` alone
crashed at the same move. The installed ``repair_timing`` sets its
parasitics source to the detailed routing when ``design_is_routed`` is
true, and that source re-estimates each changed net by an incremental
global route, which has no global route to start from in this session.
``flow/eco.tcl`` now runs both ``repair_timing`` calls with
``design_is_routed`` answering no, so that the timer keeps the extracted
parasitics, as the session intends. In a probe that way, the same session
resized one cell and ended at +0.039 ns setup and +0.058 ns hold, and so
did the ECO of the run:

.. code-block:: text

   before the ECO, extracted
     setup 0.009 ns (slow), hold 0.058 ns (fast), 10 electrical violations
   after the repair, extracted parasitics on unchanged nets
     setup 0.039 ns (slow), hold 0.058 ns (fast), 10 electrical violations
   ECO: 0 cells added, 1 resized, 0 moved; wires of 399 nets destroyed
   second round, on 5_eco.odb
     setup 0.041 ns (slow), hold 0.058 ns (fast), 10 electrical violations
   ECO: 0 cells added, 0 resized, 0 moved; wires of 397 nets destroyed

The ten electrical lines are the flow's own count, which takes antenna
diodes as fanout loads (README, Known weaknesses); sign-off's electrical
check passes, 19 of 19. The top's ECO sized and added cells in both rounds
with the change in place (52 added and 193 resized, then 2 and 26).

Build b20 against build b19
---------------------------

Build b19 was made by the same stage inputs at 8 threads on an earlier
machine. Build b20 did not repeat it: the lane's route left +0.009 ns on
the extraction and the lane ends at +0.041 ns setup, where build b19's
ended at +0.171 ns. Other figures moved by less than 0.1% (below). What
differs between the two machines, the tool build or the host, is not
known; the earlier machine's databases are gone. The record check passes
all the same (17 of 17 in the lane, 21 of 21 at the top).

Verdicts
--------

.. code-block:: text

   hcu_lane     SIGNOFF PASS hcu_lane: 28 passed; not applicable: lock, frozen, macros,
                rebuilt, levels, faults
                record 17 of 17, goals 6 of 6, slack 36 of 36, electrical 19 of 19,
                clocks 16 of 16, drc 3 of 3 (343 s; "the kit's extra rules were not
                run: this is a release of over 10,000 cells"), lvs 8 of 8, ir 2 of 2,
                mutants 2 of 2, gatesim 24 of 24
                setup_slack_ns=0.041275 hold_slack_ns=0.058491 power_mw=26.25
                cell_area_um2=6.6279e+05 die_area_um2=1.114e+06
   dinant_hcu   SIGNOFF PASS dinant_hcu: 30 passed; not applicable: lock, frozen,
                rebuilt, faults
                record 21 of 21, goals 4 of 4, slack 36 of 36, electrical 19 of 19,
                clocks 16 of 16, drc 3 of 3 (1,244 s; extra rules not run, as
                above), lvs 11 of 11, ir 2 of 2, mutants 2 of 2, gatesim 24 of 24,
                levels 1 of 1, macros 11 of 11
                setup_slack_ns=0.419323 hold_slack_ns=0.068647 power_mw=120.76
                cell_area_um2=4.4078e+05 die_area_um2=1.5077e+07

The lock check was not applicable in the clone, which has no locked copy
beside it. ``signoff run ... --only lock`` at both levels in the project's
own checkout at b7152a1, whose locked files are the clone's, passed 3 of 3
each. GDS checksums (``build/signoff/gds.sha256``): lane
9a484591...f0721c, top c1e81755...b70a50b. After the run, ``signoff run
signoff/hcu_lane.toml --only drc -j 8`` with its own ``--out`` ran the kit's
extra decks on the lane's GDS: drc 3 of 3 items, 862 KLayout rules, 0
violations, 734 s, the GDS's sha256 the same before and after. The top's
extra decks (about 2.7 h alone) were not run on build b20.

Flat timing and own checks
--------------------------

.. code-block:: text

   FLAT TIMING PASS   setup +0.0413 ns (func, slow), hold +0.0585 ns (fast), both modes
                      clk_core insertion 4.1224 ns, skew 0.3889 ns, port-register
                      spread 0.2341 ns, lane pins 0.0152 ns (slow)
                      clk_ring insertion 2.7432 ns, skew 0.1436 ns, port-register
                      spread 0.0768 ns, lane pins 0.0114 ns slow, 0.0173 ns fast
   SCAN SHIFT PASS    hcu_lane 3 chains; dinant_hcu 15 chains
   HOLD SHARE PASS    0.68% flat, 0.63% lane
   LANE UTILIZATION   62.1%
   LANE CHANNELS      40.32 um
   SPARE ISLANDS      lane 55, 8,896 um2, 1.34%, every register within 108.9 um;
                      top 37, 5,973 um2, 1.39%, within 212.0 um
   XCHECK PASS        both levels
   BOUNDARIES PASS    20 fit, 4 held, 6 timed by the top's sign-off, 4 load budgets
                      (19.9 / 64.2 / 238.4 / 356.7 fF); smallest margins records
                      out +0.185 ns, ring hop +0.215 ns

``make budgets`` wrote ``doc/partition_budgets.csv`` and ``.rst`` from this
run's reports (their Run column names signoff_b7152a1), and the hand-off's
manifest names commit b7152a1bb015 with the tree dirty by those two files.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Build b20 (this run)
     - Build b19 (run lane_budgets)
   * - Lane cell area, utilization
     - 662,789 um2, 62.1%
     - 662,869 um2, 62.1%
   * - Lane clock-tree cells
     - 25,282 um2 (1,176 cells)
     - 25,282 um2
   * - Lane power (clock)
     - 26.250 mW (6.20)
     - 26.263 mW (6.20)
   * - Lane setup, hold
     - +0.041275, +0.058491 ns
     - +0.170792, +0.056032 ns
   * - Lane published latency
     - 1.687, 0.684 ns
     - 1.687, 0.685 ns
   * - Lane IR drop
     - 0.114%
     - 0.109%
   * - Top cell area, power (clock)
     - 440,779 um2, 120.76 mW (7.08)
     - 439,713 um2, 120.79 mW
   * - Top setup, hold
     - +0.419323, +0.068647 ns
     - +0.448488, +0.037295 ns
   * - Top IR drop
     - 0.059%
     - 0.059%
   * - Flat setup, hold
     - +0.0413, +0.0585 ns
     - +0.1712, +0.0373 ns
