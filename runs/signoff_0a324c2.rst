make signoff with release 1.2's ECO (run signoff_0a324c2, build b21)
======================================================================

``make signoff`` takes release 1.2's ECO levels again since 6f523ad: the ECO
lane made from the base lane's routed database, the ECO top on it, the
sign-off command on ``hcu_lane_eco`` and ``dinant_hcu_eco`` at the release
bars, flat timing, the own checks and the four-state check of the ECO, and
the checksums of all four GDS files. 0a324c2 adds the patched lane's
synthesis to ``make eco-lane``, since the ECO lane's sign-off reads it and
no target of ``make signoff`` built it. This run is ``make signoff`` with no
arguments in a fresh clone of 0a324c2, with ``build/`` linked to an empty
folder (build b21), at 8 threads. It fails on the ECO levels, and each miss
stands in ``signoff/pending`` (58 rows).

Run
---

.. code-block:: text

   clone         git clone of main at 0a324c2, build/ linked to an empty folder
   06:06-08:13   make signoff, no arguments (SIGNOFF_RUN signoff_0a324c2, 8 threads)
                 the recipe's last line: "make signoff: exit status 1"
                 make's exit status: 2 (captured by the shell that started it)

Checkpoint times, from the files' dates: lane synthesis 06:06, placement
06:07, clock tree 06:09, route 06:27, post-route ECO 06:35, final and GDS
06:36; top synthesis 06:37, placement 06:37, clock tree 06:40, route 07:02,
post-route ECO and final 07:12, GDS 07:12; the pictures and the hand-off to
07:18. The ECO stage ran to 07:33 and the patched lane's synthesis to
07:34. Sign-off of ``hcu_lane`` to 07:40, ``dinant_hcu`` to 08:00,
``hcu_lane_eco`` to 08:02, ``dinant_hcu_eco`` to 08:07; flat timing of the
base to 08:09, of the ECO to 08:13, then the own checks, the budgets, the
hand-off and the checksums.

Verdicts
--------

.. code-block:: text

   hcu_lane        SIGNOFF PASS hcu_lane: 29 passed; not applicable: frozen, macros,
                   rebuilt, levels, faults
                   lock 3 of 3, record 17 of 17, goals 6 of 6, slack 36 of 36,
                   drc 3 of 3 (main decks), lvs 8 of 8
   dinant_hcu      SIGNOFF PASS dinant_hcu: 31 passed; not applicable: frozen, rebuilt,
                   faults
   hcu_lane_eco    SIGNOFF FAIL hcu_lane_eco (not signed off): 7 passed; failed:
                   gatesim, equiv, rtl, structure, crossings, frozen, placement,
                   macros, grid, routing, antenna, power, ir, drc, lvs, corners,
                   parasitics, slack, clocks, electrical, sdc, constrained,
                   exceptions, goals, record; not applicable: rebuilt, levels
   dinant_hcu_eco  SIGNOFF FAIL dinant_hcu_eco (not signed off): 9 passed; failed:
                   gatesim, size, equiv, rtl, structure, crossings, frozen, macros,
                   power, ir, drc, lvs, corners, parasitics, slack, clocks,
                   electrical, sdc, constrained, exceptions, levels, goals, record;
                   not applicable: rebuilt, faults
   flat, base      FLAT TIMING PASS
   flat, ECO       FLAT TIMING FAIL (no final files of the ECO lane)

The ECO lane passes lock, design, bench, coverage, mutants, size and faults
on its patched sources and synthesis (bench latency 37, interval 12; 37,599
cells). Every other check of it stops on "files.odb: there is no file
build/hcu_lane_eco/6_final.odb"; its goals have 9 of 11 figures missing for
the same reason, and ``runs/signoff.csv`` has no row for it. The ECO top
passes lock, design, bench, coverage, mutants, placement, grid, routing and
antenna on the base top's database. Its other checks stop on the ECO lane's
missing views and GDS, but for two: ``frozen`` stops on "frozen.start is the
final layout itself", since ``[frozen]`` starts from the base top's
database and the ECO top's database is a copy of it (``eco/eco_top.mk``),
so it fails with an ECO lane too; and ``record`` finds no row for it.

The ECO stage
-------------

The mapping passed over the spare gates with a pin under other nets'
Metal2, as on build b18, and took 13 gates of islands 31, 24, 37, 18, 25 and
11. The route's first attempt left faults at three gates of island 31
(``spare_31_nand2_0``, ``spare_31_nand2_1``, ``spare_31_nor2_0``); the
mapping was made again without them, with gates of islands 37, 31, 24, 11,
18 and 25, and the second route left these faults (the router's last report
with the shorts between a branch and its own held wires left out, which the
splice merges):

.. code-block:: text

   Short  net5064 / u_corrector/mul_product[5]  Metal3  (465.02, 525.74) - (465.22, 525.94) um

``net5064`` is ``rec_in_header[18]`` after its input buffer (an odb read of
build b21's lane), one of the nine nets that the ECO extends from a tap on
its old wire. No fault lay at a spare gate, so the stage blocked no further
gate and stopped (``eco/eco_stage.mk``, "violations left on net5064
{u_corrector/mul_product\[5\]}"). No ECO lane database, GDS or views were
written, and so the ECO top's GDS was not streamed.

In a probe before this run, ``make -k eco-lane eco-top`` at 4 threads on
build b20's lane (the same scripts) stopped earlier, in the mapping: "the
open spares of islands 24 31 30 37 18 25 11 17 fall short of the change".

Flat timing and own checks
--------------------------

.. code-block:: text

   base
   FLAT TIMING PASS   setup +0.1712 ns (func, slow), hold +0.0373 ns (fast), both modes
                      clk_core insertion 4.1078 ns, skew 0.4889 ns, port-register
                      spread 0.2155 ns, lane pins 0.0126 ns (slow)
                      clk_ring insertion 2.8244 ns, skew 0.2023 ns, port-register
                      spread 0.1397 ns, lane pins 0.0563 ns slow, 0.0149 ns fast
   SCAN SHIFT PASS    hcu_lane 3 chains; dinant_hcu 15 chains
   HOLD SHARE PASS    0.66% flat, 0.63% lane
   LANE UTILIZATION   62.1%
   LANE CHANNELS      40.32 um
   SPARE ISLANDS      lane and top pass; top 37 islands, 5,973 um2, 1.39%, every
                      register within 212.0 um
   XCHECK PASS        both levels
   BOUNDARIES PASS    20 fit, 4 held, 6 timed by the top's sign-off, 4 load budgets;
                      smallest margins records out +0.187 ns, ring hop +0.214 ns

   ECO
   FLAT TIMING FAIL   hcu_lane final files missing
   SCAN SHIFT FAIL    hcu_lane and dinant_hcu: build/hcu_lane_eco/6_final.v not found
   HOLD SHARE FAIL    flat and lane: build/hcu_lane_eco/6_final.odb does not exist
   LANE UTILIZATION   FAIL: build/hcu_lane_eco/6_final.odb does not exist
   LANE CHANNELS      PASS, 40.32 um (the ECO top's database is the base top's)
   XCHECK PASS        both levels, with the record buffer's patch

``make budgets`` wrote ``doc/partition_budgets.csv`` and ``.rst`` from this
run's reports (Run column signoff_0a324c2), and the hand-off's manifest
names commit 0a324c27f504 with the tree dirty by those two files. GDS
checksums (``build/signoff/gds.sha256``): lane dd3b9950...0b68b0a, top
8294fdca...879a51; ``sha256sum`` found neither ECO GDS. The kit's extra DRC
decks were not run on build b21 at either level.

Build b21 against builds b19 and b20
------------------------------------

Build b21 has build b19's figures to every digit that the record gives at
both levels: lane setup +0.170792 ns, hold +0.056032 ns, 662,869 um2 of
cells, 26.263 mW, IR drop 0.109%; top setup +0.448488 ns, hold +0.037295
ns, 439,713 um2, 120.79 mW; flat +0.1712 and +0.0373 ns. Build b20 (run
signoff_b7152a1), made at the same stage inputs, differs. Its lane
placement database is the same file as build b21's (equal sha256), and the
first line in which the two clock-tree logs differ is the detailed
placement after the tree: "Mirrored 16808 instances" in build b20 against
16809 in build b21, and the HPWL after it (1,865,092.8 against 1,865,091.2
um). From there the route differs, and build b20's lane ended at +0.041 ns
setup. What makes the mirroring step differ at the same input and thread
count is not known.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Build b21 (this run)
     - Build b20 (run signoff_b7152a1)
   * - Lane cell area, utilization
     - 662,869 um2, 62.1%
     - 662,789 um2, 62.1%
   * - Lane power (clock)
     - 26.263 mW (6.20)
     - 26.250 mW (6.20)
   * - Lane setup, hold
     - +0.170792, +0.056032 ns
     - +0.041275, +0.058491 ns
   * - Lane clock skew, published latency
     - 0.334 ns; 1.687, 0.685 ns
     - 0.340 ns; 1.687, 0.684 ns
   * - Lane IR drop
     - 0.109%
     - 0.114%
   * - Top cell area, power (clock)
     - 439,713 um2, 120.79 mW (7.06)
     - 440,779 um2, 120.76 mW (7.08)
   * - Top setup, hold
     - +0.448488, +0.037295 ns
     - +0.419323, +0.068647 ns
   * - Top IR drop
     - 0.059%
     - 0.059%
   * - Flat setup, hold
     - +0.1712, +0.0373 ns
     - +0.0413, +0.0585 ns
   * - ECO levels
     - SIGNOFF FAIL at both; ECO stage stopped in its route
     - not run by make signoff (probe: the mapping stopped)
