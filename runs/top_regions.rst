Top floorplan by data flow, ring trunk and clock balance after routing
======================================================================

The top of run top_signoff missed setup by 0.249 ns on five walk to
write-buffer endpoints, and flat timing missed the ``clk_ring`` skew
(0.704 ns against 0.6 ns) and the ``clk_ring`` lane-pin spread (0.165 ns
against 0.1 ns). Its picture showed why for setup: the placer pulled the
queue, the walk and the ring node into one cluster at the west edge, toward
the ring and test ports, while the walk's bank registers sat in the bank
channel 1 to 2 mm away. This record covers the trials that followed, all
on the lane of run lane_signoff and the RTL of commit c29eda7. The trials
were run stage by stage in scratch build folders with the committed scripts
of their time, four threads each. The final top was then built by make from
the committed scripts (``make top-final THREADS=4``), and its figures are
the run's figures below.

Slack is at the slow corner, hold at the fast one. "Tree" figures are the
clock-tree stage's, on placement estimates; "GR" is global route; "final"
is the finish stage on the extracted parasitics with sign-off's capacitance
scale.

Trials
------

.. code-block:: text

   trial  change                                          result
   1      regions: channel for walk and write buffer,     tree -0.48 ns on the level clock gates' enables;
          one band of 249.48 um for the rest               level tables spread over 1,200 um of the band
   2      band of 378 um, ring node under lane 0,          tree +0.08 ns, top skew 0.559 ns;
          leaves balanced to the latest leaf               tree +0.07 ns, skew 0.225 ns, 1,156 delay cells;
                                                           GR -4.63 ns, hold -1.79 ns: band leaves 1.8 ns late
   3      channel registers on a branch of their own      tree +0.10 ns, skew 0.245 ns, 718 delay cells;
                                                           GR -6.21 ns: band-to-channel nets up to 0.56 pF
   4      bank gaps 20.16 -> 60.32 um                      tree +0.07 ns; GR -2.70 ns before repair,
                                                           +0.023 ns after; detailed route -1.628 ns;
                                                           final -0.20 ns, hold -0.02 ns, top skew 0.696 ns
   5      block timer in the channel                      GR -2.53 ns before repair, 3.58 m of wire
                                                           against 3.40 m; not taken
   6      ECO: branches balanced on extraction            final -0.20 ns, hold +0.03 ns, top skew 0.409 ns
   7      ECO: setup repair aims 0.25 ns above zero       final -0.08 ns, hold +0.03 ns
   8      ECO: lane pins balanced too                     final -0.06 ns, hold +0.03 ns, skew 0.312 ns
   9      ECO: setup repair aims 0.45 ns above zero       final +0.09 ns, hold +0.03 ns, skew 0.308 ns,
                                                           49 electrical violations; flat timing passes
   10     ECO: long nets buffered, first round            final +0.18 ns, hold +0.03 ns; sign-off:
                                                           one flop output at 303 fF against 300 fF
   11     ECO: second round on its own extraction         final +0.33 ns, hold +0.03 ns
                                                           (run top_regions)

Trial 1. The global placer honours a region only as a rectangle of free
space: one region over the band, the upper bank row and the channel put
8,644 cells on the banks (GPL reported no fixed instances in the region).
Each region is therefore a rectangle clear of macros. The legalizer keeps
every cell outside a group out of a group's region, so with the regions
kept, 1,532 repair buffers found no site (DPL-0036). The place stage now
removes the regions after global placement. With one band of 249.48 um the
placer spread the queue's level tables over 1,200 um, and the enables of
the level clock gates (``read_batch`` through the insertion logic to
``g_level[*].u_head_a_gate``) missed by 0.48 ns at the tree.

Trial 2. A band of 378 um, with the ring node in a region of its own under
lane 0, packed the queue into about half the width. The register tree's
leaves then spread 0.56 ns, and leaf balance to the upper quartile left the
band's west leaves late, so the leaves are now balanced to the latest leaf.
Global route then showed the cause of the late leaves: the builder's tree
for band and channel ran band to channel to band across the upper bank row
(``clkbuf_3_6_2`` at y = 1,595 um driving ``clkbuf_4_13_0`` at y = 1,198
um, whose net drove leaves back in the band), and global routing took those
nets around the banks, 0.53 and 0.60 pF, 1.15 and 1.40 ns.

Trial 3. The channel's registers went on a branch of their own, fed down the
gap at the die centre. The clock was then sound at global route, but the
band-to-channel data nets, about 760 of them, went around the bank rows:
0.46 to 0.56 pF on the walk to block-timer path, -6.21 ns.

Trial 4. Gaps of 60.32 um between banks (seven gaps, 422 um of vertical
tracks on Metal2 and Metal4) cut the wire from 3.77 to 3.40 m at global
route and the worst path to -2.70 ns before repair and +0.023 ns after.
After detailed routing the walk to write-buffer path read -1.628 ns
extracted, and the ECO took it to -0.20 ns. The extracted clock had moved:
the channel's registers came 0.34 ns after the band's and the port
registers 0.45 ns after, a top skew of 0.696 ns.

Trial 5 moved the block timer into the channel beside the walk. Its issue
path was no better before repair (-2.53 ns) and the wire grew, so it was
not kept.

Trial 6. The ECO now balances the clock on the extracted parasitics
(``flow/dinant_hcu/eco_clock.tcl``, sourced by ``flow/eco.tcl``): each
branch's delay cells take the sizes that bring its mean arrival nearest the
lane flops'. On trial 4's routed top:

.. code-block:: text

   branch               sinks  before    after     lane flops  cells
   clk_core_registers    2101  3.532 ns  3.648 ns  3.648 ns    buf_4 dlygate4sd2 buf_4
   clk_core_channel      1182  3.900 ns  3.736 ns  3.648 ns    buf_4 buf_4 buf_4
   clk_core_ports          17  3.976 ns  3.671 ns  3.648 ns    dlygate4sd2
   clk_ring_registers     488  2.295 ns  2.295 ns  2.341 ns    none

Hold came back to +0.03 ns and the top skew to 0.409 ns; setup stayed at
-0.20 ns, now on ``read_batch`` through the insertion logic to the write
buffer's entries, launched 0.29 ns after they are captured. Flat timing of
this trial passed the ``clk_ring`` skew (0.155 ns) and lane-pin spread
(0.090 ns), but the west lanes' ``clk_core`` pins came 0.1085 ns after the
east lanes', and the port-register spread was 0.3167 ns.

Trial 7. The ECO's repair times the nets whose wires it destroys, about
1,600 with the port nets, without parasitics. Its estimate of +0.026 ns
came out at -0.20 ns, so the top's ECO now repairs setup to 0.25 ns above
zero (``eco_setup_margin`` in ``flow/dinant_hcu/config.tcl``): +0.248 ns
estimated, -0.08 ns final.

Trial 8 adds the lane pins to the ECO's clock work: the last buffer of each
lane branch takes the size that brings the four pins nearest together.

.. code-block:: text

   clk_core   lane pins spread before 0.108 ns  after 0.038 ns  drivers buf_8 buf_8 buf_4 buf_4
   clk_ring   lane pins spread before 0.090 ns  after 0.056 ns  drivers buf_8 buf_16 buf_16 buf_16

Trial 9 aimed the ECO's setup repair at 0.45 ns, since 0.25 ns had lost
0.33 ns once the changed nets were routed: +0.430 ns estimated, +0.09 ns
final, and flat timing passed every figure (setup +0.0879 ns, hold +0.0320
ns, ``clk_core`` skew 0.397 ns, port-register spread 0.286 ns, lane pins
0.034 ns, ``clk_ring`` skew 0.155 ns and lane pins 0.060 ns). Sign-off's
electrical check failed it, with the flow's report: 29 slews at bank
address and enable pins (up to 0.77 ns against 0.595 ns) and 18 flop
outputs over 300 fF (up to 387 fF), which the ECO's ``repair_design`` had
reported as repaired. With a net's extracted parasitics read, it took 98
nets as repaired with 2 buffers. A second ECO round on its own extraction
found the same 47 and again repaired nothing.

Trials 10 and 11 are the make build of the committed flow. The ECO gives
each net with a slew or capacitance violation on the extraction a
``sg13g2_buf_8`` first, midway to its worst load for a slew at a load pin,
beside its driver otherwise (51 nets in the first round), and a database
that the first round changed goes through a second round on its own
extraction. The first round's detailed route stopped after writing its
database, because its script was edited while it ran, and was run again by
hand on the same placed database and guides. The second round found the
first round's diodes under the same names, where ``odb::dbInst_create``
gives no instance, so the names are now made unique; it was run stage by
stage with the committed scripts of the make rule (logs ``5_eco3_*``). After
the first round, sign-off failed electrical on one pin,
``u_queue/population[169]`` Q at 303 fF against 300 fF, which the flow's
extraction put at 300 fF. The second round buffered that net.

.. code-block:: text

   ECO round 1, extracted before       setup -1.628 ns, hold -0.062 ns, 70 electrical violations
   after the clock branches            setup -1.628 ns, hold +0.033 ns
   after the repair (estimate)         setup +0.430 ns, hold +0.033 ns, 18 electrical violations
                                       51 long nets buffered, 75 cells added, 175 resized,
                                       1,790 nets routed again
   round 1, extracted (trial 10)       setup +0.176 ns, hold +0.033 ns, 2 electrical violations
   round 2                             1 long net buffered, 2 cells added, 20 resized
   final, extracted (trial 11)         setup +0.33 ns slow, hold +0.03 ns fast
                                       clk_core registers skew 0.323 ns slow, 0.141 ns fast
                                       clk_ring registers skew 0.047 ns slow
                                       hold buffers 0.83% of 478,586 um2 of standard cells
                                       1 flow electrical item: fanout9381 drives 9 loads against 8

Top DRC
-------

The top's KLayout DRC had never given a verdict. ``signoff run
signoff/dinant_hcu.toml --only drc -j 6`` was started at the beginning of
this session on the GDS of run top_signoff (the top before this record's
changes, with the same die and lanes), with the configuration's patience
of 4, and left to run. Each deck's time, from its command file to its log:

.. code-block:: text

   deck     rules                          minutes   markers
   extra2   extra rules, part              9         0
   wells    main, nwell and nbulay         10        0
   extra1   extra rules, part              16        0
   front    main, front end                7         0
   back     main, back end                 6         0
   extra5   extra rules, part              7         0
   extra3   extra rules, part              8         0
   extra0   extra rules, the largest       112       0
   extra4   latch-up, LU.c and LU.c1       284 (17,014 s)  0
            (one thread, flat)

.. code-block:: text

   PASS  drc          3 of 3 items passed, 17387 s
           note: black boxes, not checked inside: hcu_lane (passed in .../hcu_lane/report.json)
           note: density was not checked

The DRC of that top passes with its extra rules, in 4 h 50 min. The
latch-up deck takes 4 h 44 min of it on one core over the flat 16.6 mm2
die, so a top sign-off with the extra rules needs more than five hours.
The new top below has the same die, lanes and banks' masters, with its
banks and standard cells moved. Its sign-off was started at 07:40 and its
decks were still running when that sign-off was stopped. In the next
session ``signoff run signoff/dinant_hcu.toml --only drc -j 6`` ran on the
GDS of this record (sha256 1c2985b0...c16910545) with the extra rules:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 15746 s
           note: black boxes, not checked inside: hcu_lane (passed in build/signoff/hcu_lane/report.json)
           note: black boxes, not checked inside: RM_IHPSG13_1P_1024x16_c2_bm_bist (the kit's)
           note: density was not checked

Every deck gave 0 markers; the latch-up deck took 15,320 s.

Results
-------

The top of run top_regions was built by make from the committed flow
(``make top-final THREADS=4``, then ``make top-gds``), with the ECO's
rounds as described under trials 10 and 11, and judged by ``signoff run
signoff/dinant_hcu.toml -j 8``, by ``make flat-timing`` and by the
project's own checks.

.. code-block:: text

   flow, final         setup +0.33 ns slow, hold +0.03 ns fast; top register skew 0.323 ns slow
   sign-off            27 checks PASS by 1,291 s: lock, design, size, structure, equiv,
                       crossings, placement, rtl, bench (16 of 16), coverage (98.47% lines,
                       97.70% branches), antenna, grid, gatesim (24 of 24), parasitics,
                       electrical (19 of 19), slack (36 of 36), corners, macros, power,
                       clocks (16 of 16), constrained, exceptions, routing, sdc (23 of 23),
                       ir (0.07% VDD, 0.07% VSS), mutants (30 of 30, 20 of 20 in control,
                       3 equivalent), lvs (11 of 11; hcu_lane and the banks as black boxes);
                       N/A rebuilt and frozen; drc still running, no verdict
   flat timing         FLAT TIMING PASS
                       func slow: setup +0.1387 ns; fast: hold +0.0327 ns
                       clk_core insertion 4.2252 ns, skew 0.4104 ns, lane pins 0.0344 ns,
                       port-register spread 0.2863 ns
                       clk_ring insertion 2.5475 ns, skew 0.1547 ns, lane pins 0.0599 ns
   own checks          SCAN SHIFT PASS dinant_hcu: 15 chains
                       HOLD SHARE PASS: 0.64% of standard-cell area, flat
                       LANE CHANNELS PASS: 40.32 um each
   hand-off            make handoff: 25 files, every check passing

Before and after, on the same lane:

.. code-block:: text

                                   top_signoff        top_regions
   setup, flow, slow               -0.25 ns           +0.33 ns
   setup, flat, slow               -0.2493 ns         +0.1387 ns
   hold, flat, fast                +0.0323 ns         +0.0327 ns
   clk_core skew, flat             0.407 ns           0.410 ns
   clk_ring skew, flat             0.704 ns           0.155 ns
   clk_core lane pins, flat        0.067 ns           0.034 ns
   clk_ring lane pins, flat        0.165 ns           0.060 ns
   port-register spread, flat      0.275 ns           0.286 ns
   hold buffers, flat              0.75%              0.64%
   top standard cells              477,648 um2        478,586 um2

Not checked: the new top's KLayout DRC (Top DRC above). The lane was not built
again; its figures are those of run lane_signoff.
