Release 1.1
===========

Release 1.1 is commit 211d178. Its release run, release_1_1b, built both
levels to GDS and signed them off by one ``make signoff
SIGNOFF_RUN=release_1_1b THREADS=8`` in a fresh clone of main at that
commit, with its build folder empty, placed where sign-off's lock check
applies, at the start of a session. The RTL is that of release 1.0 (frozen
at c29eda7); the flow is the release 1.1 flow of
``runs/release_1_1_builds.rst`` with the two fixes of 0cffd12 (the lane's
ring port root taken out, and the flat check on the specification's port
registers). Slack is sign-off's unless a line says otherwise.

Outcome: both levels pass sign-off at the release bars with every release
1.1 goal met, and flat timing and every own check pass. The kit's extra DRC
decks pass on both levels' GDS of the run, each in a run of its own with
the GDS's checksum the same before and after. On the top their first run
failed: the kernel stopped one deck's KLayout for want of memory while the
release run's top sign-off ran beside it. Their second run, alone in the
next session on the same GDS, passed (Extra DRC decks, below). Release 1.1
is complete with it. The first release run,
release_1_1 at 84f313b, is not a release; its record is
``runs/release_1_1_first_run.rst``.

Runs
----

.. code-block:: text

   release run   commit 211d178, started 03:24:14, fresh clone, empty build folder
                 make signoff SIGNOFF_RUN=release_1_1b THREADS=8, exit status 0 at 05:31:31
                 (2 h 7 min): make backend 03:24:14 to about 04:53:50, sign-off of the
                 lane to 05:00:15, of the top to 05:25:16, then flat timing, the own
                 checks, the four-state check, the budgets and the hand-off
   top extra     make drc-extra THREADS=6 in the same clone and build folder, started
   decks         04:53:56 once make backend had ended, beside the release run's sign-off
   lane extra    signoff run signoff/hcu_lane.toml --only drc -j 8, own --out, on the
   decks         release GDS, started 05:39:18 once make signoff had ended
   top extra     make drc-extra THREADS=6 again in the same clone and build folder, at
   decks, again  the start of the next session (08:34:57 to 11:20:52), nothing else running

The extra-deck runs read the GDS files that the release run signs off;
each file's sha256 was taken before its run and checked after it (below).
While the lane was built, two read-only probes of the builds b15, b16 and
t16 ran beside it at three threads each (Lane setup slack and Top register
skew, below), which slowed the lane's route stage.

The release run rebuilt the databases of builds b16 (lane) and t16 (top),
which were built by make at 0cffd12 in another folder: the lane's
``4_cts.odb``, ``5_route.odb``, ``6_final.odb`` and ``6_final.def``, the
top's ``1_synth.v``, ``3_place.odb``, ``4_cts.odb``, ``5_route.odb`` and
``6_final.def``, both levels' final figure reports, the lane's published
latency and the flat timing table are byte for byte the same. The
extracted SPEF files differ in their date line only. The top's
``6_final.odb`` differs in bytes from t16's with the same DEF, as it did
between runs before. Sign-off's figures at both levels equal those of
b16's and t16's sign-off runs, all but the bench's simulation time. No
stage input differs in content between 0cffd12 and 211d178, whose commits
between change documents and records only.

Stage wall times, from the end of each stage's log (8 threads):

.. code-block:: text

   hcu_lane    synthesis 28 s, floorplan 3 s, placement 1 min 25 s, clock tree 1 min 34 s,
               route 24 min 15 s (beside the probes), ECO (two rounds) 9 min 38 s,
               final 50 s, GDS 4 s, views (lef, slow, fast, typical) 36 s
   dinant_hcu  synthesis 24 s, floorplan 4 s, placement 1 min, clock tree 2 min 11 s,
               route clock session 54 s, route 24 min 23 s, ECO (two rounds)
               13 min 47 s, final 43 s, GDS 10 s
   both        area reports, pictures and hand-off to about 04:53; make backend
               1 h 30 min in all (1 h 25 min in run release_1_1, 1 h 46 min in run
               release_1_0)

Flow figures (each stage's own report; the same as builds b16 and t16):

.. code-block:: text

   hcu_lane    tree stage    setup +0.10 ns, hold +0.05 ns; clk_core mean 2.133 ns,
                             skew 0.290 ns, port window 0.120 ns; clk_ring skew
                             0.106 ns, port registers 1.340 to 1.430 ns; 241 balance
                             delay cells; hold buffers 0.42%
               ECO           two rounds, nothing added, resized or moved
               final         setup +0.04 ns slow, hold +0.05 ns fast
                             clk_core mean 1.989 ns, insertion 2.288 ns, skew 0.337 ns,
                             port window 0.152 ns; clk_ring mean 1.042 ns, skew
                             0.114 ns, port registers 0.996 to 1.020 ns (slow)
                             published latency clk_core 1.680 ns, clk_ring 0.686 ns
                             hold buffers 0.45%, utilization 61.2%
   dinant_hcu  tree stage    setup +0.06 ns, hold +0.06 ns, clk_core skew 0.155 ns;
                             lane pins 0.014 ns apart on both clocks; 311 balance
                             delay cells; hold buffers 0.35%
               route clock   global route, balanced: hold -0.033 ns at 52 endpoints
               ECO           round 1 extracted setup -1.372 -> +0.335 ns, 47 cells
                             added, 160 resized; round 2 +0.235 -> +0.480 ns, 1 added,
                             13 resized
               final         setup +0.47 ns slow, hold +0.04 ns fast; clk_core mean
                             3.691 ns, skew 0.401 ns, clk_ring 0.068 ns (slow); hold
                             buffers 1.07%, utilization 41.4%

Verdicts
--------

The lines that sign-off printed last in the release run:

.. code-block:: text

   hcu_lane     SIGNOFF PASS hcu_lane: 29 passed; not applicable: frozen, macros, rebuilt,
                levels, faults
                lock 3 of 3, record 17 of 17, goals 6 of 6, slack 36 of 36, electrical
                19 of 19, clocks 16 of 16, drc 3 of 3 (main decks, 590 rules, 388 s;
                "the kit's extra rules were not run: this is a release of over 10,000
                cells"), lvs 8 of 8 (90,353 instances, 41,524 nets, 410 ports
                compared), ir 2 of 2, mutants 2 of 2, gatesim 24 of 24
                setup_slack_ns=0.036198 hold_slack_ns=0.053296 power_mw=26.159
                die_area_um2=1.114e+06 cell_area_um2=6.5301e+05
   dinant_hcu   SIGNOFF PASS dinant_hcu: 31 passed; not applicable: frozen, rebuilt, faults
                lock 3 of 3, record 21 of 21, goals 4 of 4, slack 36 of 36, electrical
                19 of 19, clocks 16 of 16, drc 3 of 3 (main decks, 590 rules, 1,496 s;
                extra rules not run, as above), lvs 11 of 11 (617,813 instances,
                24,226 nets, 1,388 ports compared), ir 2 of 2, mutants 2 of 2, gatesim
                24 of 24, levels 1 of 1, macros 11 of 11
                setup_slack_ns=0.46814 hold_slack_ns=0.042847 power_mw=120.41 (each
                hcu_lane counted with the 26.16 mW of its own run)
                die_area_um2=1.5077e+07 cell_area_um2=4.349e+05

The record check compared the main figures with ``runs/signoff.csv``, which
was recorded on builds b15 and t15 (run release_1_1_builds); every figure
is within the record's tolerance. The goals of release 1.1 stand as
``[[goal]]`` entries in each level's configuration, and sign-off's goals
check judged them in the release run:

.. code-block:: text

   hcu_lane     cell_area_um2 653,008 um2 (at most 670,000)
                power_mw 26.159 mW (at most 28)
                die_area_um2 1,114,049 um2 (at most 1,140,000, and the limit 1,250,000)
                bench latency 37 (at most 40), interval 12 (at most 12)
   dinant_hcu   die_area_um2 15,076,639 um2 (at most 15,500,000, and the limit 16,900,000)
                bench particle interval 2.994 (at most 3), issue interval 1 (at most 1)

The lane's clock-tree cells, whose goal is 30,000 um2 at most, are measured
by the project's area report (``flow/scripts/area_classes.py``, part of make
backend): 25,204 um2 in 1,170 cells in the routed lane, gates, delay cells
and dummy loads included (``runs/area_classes_release_1_1.txt``). That
report's "widest fanout 9" for the lane's clock nets at 6_final counts
antenna diodes as loads: an ``odb`` read of the run's lane ``6_final.odb``,
made after the run, found three clock-gate branch nets of the record buffer
at 9, each with 8 clock loads and one ``sg13g2_antennanp``. The top's
cell area and power are recorded figures (``top_cell_area_um2`` 434,904
um2, ``top_power_mw`` 120.41 mW), which the record check held to
runs/signoff.csv.

Other figures from the two sign-off reports:

.. code-block:: text

   hcu_lane     clk_core mean arrival 1.989 ns, skew 0.337 ns, clock slew 123.6 ps
                (typical corner, at most 150)
                port skew, slow corner: clk_core 0.120 ns (at most 0.3, 352 port
                registers), clk_ring 0.046 ns (at most 0.8, 65 port registers);
                sign-off's port_skew_ns figure is the larger
                IR drop 0.119% (1.42 mV) on VDD, 0.101% (1.21 mV) on VSS
                power 26.16 mW: clock 6.20, sequential 12.45, combinational 7.51
                wire 2,160,838 um, 307,076 vias, 0 router violations
                mutants of the default draw 30 of 30, control 19 of 20 (survivor 93:
                the corrector's adder operand clock gate's enable stuck at 1);
                coverage 98.7% of lines, 98.3% of branches
   dinant_hcu   clk_core mean arrival 3.691 ns, skew 0.401 ns, clock slew 91.4 ps
                port skew, slow corner: clk_core 0.193 ns (at most 0.5), clk_ring
                0.029 ns (at most 1.2)
                IR drop 0.0586% (0.703 mV) on VDD, 0.0589% (0.707 mV) on VSS
                power 120.41 mW, clock 7.12 mW
                mutants of the default draw 30 of 30, control 20 of 20; coverage
                98.6% of lines, 98.2% of branches

Then ``make budgets`` wrote ``doc/partition_budgets.csv`` and ``.rst`` (25
rows, figures from this run), and ``make handoff`` wrote the hand-off
again: 29 files and 29 logs, its manifest naming commit 211d178 with the
tree dirty by those two generated files, which are committed after the
run. GDS checksums (``build/signoff/gds.sha256``): lane 1b7842ec...d25, top
48623981...d6e.

Own checks
----------

``make -k flat-timing target-checks four-state`` inside make signoff, with
the specification's port registers (413 a lane):

.. code-block:: text

   FLAT TIMING PASS
   mode   corner     setup      hold  clock     insertion    skew port_spread lane_pins
   func   slow     0.0362    0.1336  clk_core     4.1430  0.4761      0.2034    0.0193
   func   slow     0.0362    0.1336  clk_ring     2.8157  0.2582      0.1099    0.0336
   func   fast     3.1820    0.0428  clk_core     1.8119  0.2123      0.0767    0.0067
   func   fast     3.1820    0.0428  clk_ring     1.2233  0.0949      0.0486    0.0171
   shift  slow     7.5279    0.1336  clk_core     4.1430  0.4761      0.2034    0.0193
   shift  slow     7.5279    0.1336  clk_ring     2.8157  0.2582      0.1099    0.0336
   shift  fast     9.1015    0.0428  clk_core     1.8119  0.2123      0.0767    0.0067
   shift  fast     9.1015    0.0428  clk_ring     1.2233  0.0949      0.0486    0.0171
   SCAN SHIFT PASS hcu_lane: 3 chains shift their traced length
   SCAN SHIFT PASS dinant_hcu: 15 chains shift their traced length
   HOLD SHARE PASS: 0.68% of standard-cell area, flat, dinant_hcu and 4 x hcu_lane, limit 10.0%
   HOLD SHARE PASS: 0.65% of standard-cell area, hcu_lane, limit 10.0%
   LANE UTILIZATION PASS: 61.2% of the core, target 62% within 2 points
   LANE CHANNELS PASS: u_lane0-u_lane1 40.32, u_lane1-u_lane2 40.32, u_lane2-u_lane3 40.32 um, limit 50.0 um
   XCHECK PASS hcu_lane: 5 control outputs known in every sample, 400 clk_core cycles after release
   XCHECK PASS dinant_hcu: 11 control outputs known in every sample, 400 clk_core cycles after release

The flat worst setup path (slow corner, +0.0362 ns) is the lane's own,
``u_corrector/history[18]`` to ``u_corrector/read_value[53]`` in
``u_lane0``; the worst hold path (fast corner, +0.0428 ns) is the top's,
``u_queue/g_level[14].head_a_q[3]`` to ``u_queue/u_walk/g_level[14].
head_a_q[3]``. Both are analysed below. The area report
(``make lane-area top-area``, inside make backend) passed at both levels.

Area by class
-------------

The release run's area reports (``build/LEVEL/reports/area_classes.txt``);
the excerpt of their tree-stage and final sections is
``runs/area_classes_release_1_1.txt``, release 1.0's
``runs/area_classes_release_1_0.txt``. In the routed databases:

.. code-block:: text

                         release 1.0                release 1.1
   lane clock tree       79,830 um2, 1,876 cells    25,204 um2, 1,170 cells
   lane ties             4,907 (35,613 um2)         752 (5,458 um2)
   top clock tree        57,879 um2                 26,534 um2, 1,218 cells
   top ties              3,981 (28,893 um2)         741 (5,378 um2)

Extra DRC decks
---------------

The release bars leave the kit's extra DRC rules out at levels of over
10,000 cells, so both levels' sign-off DRC above ran the main decks.

.. code-block:: text

   hcu_lane    signoff run signoff/hcu_lane.toml --only drc -j 8, own --out, on the
               release GDS (sha256 1b7842ec...d25 before and after, sha256sum --check OK)
               PASS drc 3 of 3 items passed, 863 s: ran 862 KLayout rules,
               0 violations; note: density was not checked
   dinant_hcu  make drc-extra THREADS=6 in the release clone, build folder of the run,
               started 04:53:56: signoff run signoff/dinant_hcu.toml --only drc -j 6,
               own --out, on the release GDS (sha256 48623981...d6e before and
               after, the same)
               ERROR drc 2 of 3 items passed, 11,270 s: "error run: klayout exited
               with -9: no output" on deck extra0
               make drc-extra ended at 08:01 with exit status 2
   dinant_hcu  make drc-extra THREADS=6 again, in the same clone and build folder, alone
   again       on the machine, 08:34:57 to 11:20:52 the next session: signoff run
               signoff/dinant_hcu.toml --only drc -j 6, own --out, on the release GDS
               (sha256 48623981...d6e before; sha256sum --check OK after)
               PASS drc 3 of 3 items passed, 9,951 s: ran 862 KLayout rules;
               gds/wires 0 shapes missing, gds/cells 0 cells differ; notes: the lanes
               and the kit's SRAM are black boxes (the lane passed in its own run),
               density was not checked
               make drc-extra exit status 0

On the top's first run, deck extra0's KLayout was killed by the kernel's out-of-memory
killer at 05:12, with 12.0 GB resident, while the release run's sign-off of
the top (its main DRC decks and LVS) ran on the same 47 GB machine; its log
is empty. The other decks ran to their end, the latch-up deck extra4 at
08:01 after 10,935 s, and their report databases hold no item, but sign-off
reports the deck item as an error, and an error is not a pass. In run
release_1_1 the same two runs side by side had passed.

The second run was made alone, with a watch on the machine's memory once
a minute: at most 19.5 GB in use (09:02, four KLayout processes of 3.2 to
4.6 GB and sign-off's own 3.1 GB). Deck extra0 ended after 4,860 s at
6.3 GB, the latch-up deck extra4 after 9,657 s at 3.3 GB, the last to
end. Every deck's report database holds no item, and sign-off's
``report.json`` gives the drc check as pass with its three items.

Neither level's run checked the kit's density rules ("density was not
checked"), which apply after metal fill. The block carries no metal fill,
so its density is left to the chip's fill, as in release 1.0.

Lane setup slack
----------------

The lane's setup slack is +0.036198 ns in builds b16 and in this run,
against +0.111941 ns in run release_1_1 (build b15). A probe of both
routed lanes at the slow corner (slow Liberty only, ``6_final.odb`` with
``6_final_slow.spef``, the SDC read as sign-off reads it; worst slack
0.036196 and 0.111940 ns) found:

.. code-block:: text

   worst paths, both builds: clk_core to clk_core; no path among the worst ten
   touches clk_ring, and the clk_ring and cross-clock groups keep over 7.5 ns

   path u_corrector/history[18] -> u_corrector/read_value[53]
                                   b15 (release_1_1)   b16 (this run)
   launch clock latency            2.1002              2.1487
   data, clock pin to D            8.6090              8.9944
     of which cells                8.3743              8.7784
     of which wires                0.2346              0.2158
   capture clock latency           1.8646              1.8980
   library setup                   0.4850              0.4963
   slack                           +0.4441             +0.0362

   endpoints under +0.1, +0.2, +0.3 ns: b16 1, 6, 21; b15 0, 5, 12 (of 10,706)

The loss is in the data path's buffer sizes, not in the clock. At the tree
stage every cell on the path has the same master and place in both builds;
they first differ in ``5_route.odb``, whose ``repair_design`` and
``repair_timing`` on global-route parasitics upsized
``u_record_buffer/fanout6257`` (to ``sg13g2_buf_4``) and ``fanout6060`` in
b15 and ``fanout6063`` and ``fanout6057`` in b16. Both repairs met their
0.05 ns margin on the estimates (0.059 and 0.052 ns). The only changed input
is the ring's tree, which moved 171 cells by a median of 4.3 um through
legalisation and changed 16 hold buffers; which of these steered the repair
was not found, and the repair was not run again. b15's worst path
(``history[18]`` to ``read_value[0]``) has +0.1687 ns in b16. The fast and
typical corners and hold were not part of this probe.

Top register skew
-----------------

The top's ``clk_core`` register skew is 0.401 ns (mean 3.691 ns, slow
corner), against 0.258 ns in release 1.0. A probe of build t16's databases,
one corner a session, sorted the top's 3,300 registers by the branch of the
trunk that clocks them (``flow/top_cts.tcl``, ``flow/eco_clock.tcl``):

.. code-block:: text

   branch (registers)                 min     mean    max     spread   mean - lane flops
   clk_core_registers, band (2,101)   3.545   3.612   3.733   0.188    +0.020
   clk_core_channel, bank channel     3.718   3.828   3.946   0.227    +0.236
     (1,182)
   clk_core_ports, issue registers    3.859   3.874   3.884   0.025    +0.282
     (17)
   (ns, slow corner; lane flops = lane pins 1.912 + published latency 1.680)

   stage (slow corner)                      skew    channel - band  ports - band
   4_cts, placement estimates               0.155   +0.039          +0.081
   5_route_clock, global-route SPEF         0.472   +0.337          +0.268
   route stage, extracted                   0.401   +0.217          +0.260
   6_final, 6_final_slow.spef               0.401   +0.216          +0.262

The gap between branches opens from estimate to extraction, with the same
tree: no clock cell changes master from ``4_cts.odb`` to ``6_final.odb``.
Most of it is the band getting faster. Its branch drives one net of about
1,120 um west to its tree's root, which the placement estimate gives 2,200
ohm at one clock-wire resistance for every net, and the extraction 569 ohm;
that net and its driver lose 0.147 ns. The channel's cells are 0.094 ns
slower on clock nets that extract 24% over the estimate. The ECO's clock
balance (``flow/eco_clock.tcl``) adds delay only to a branch that is early
by over 0.1 ns, and resizes only its own ``*_delay*`` cells, of which these
branches have none; it moved no branch by more than 3 ps.

The skew fails no check. Setup's worst path is inside the channel (+0.468
ns); the channel to band direction has +0.635 ns. It costs hold margin from
the band into the channel: the top's worst fast-corner hold path, +0.043 ns,
is ``u_queue/g_level[14].head_a_q[3]`` to ``u_walk/g_level[14].head_a_q[3]``,
captured 0.27 ns after launch less 0.06 ns of common path. Not checked:
release 1.0's databases, paths between the lanes and the channel or port
registers, the typical corner, and any fix. A fix would give the tree stage
the extraction's resistance for long clock nets, or let the ECO's balance
delay the band as well as the late branches.

Lane clock skew
---------------

The lane's ``clk_core`` skew is 0.337 ns, under the 0.35 ns share that was
derived for release 1.0's tree. It depends on the route of a few clock-gate
nets: the gated roots stand at the mean of their leaves, up to 108 um from
their ``sg13g2_slgcp_1`` gates, and in run release_1_1 one record-buffer
word's gate net, routed 1.64 times its half-perimeter, made the same tree's
skew 0.495 ns (``runs/release_1_1_first_run.rst``, Lane clock skew). In
this run that net is routed at its half-perimeter (108.0 um, as in b16).
The fix proposed there (gated roots at the gate's pin, and the skew
reported on the route stage's extraction) is not made in release 1.1.

Against release 1.0
-------------------

Release 1.0's figures are those of run release_1_0, its flat port-register
spreads those of its databases under the specification's rule (above, and
``runs/release_1_1_first_run.rst``). Sign-off's record tolerance is 2% (of
the period for a slack, 0.2 ns).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1 (run release_1_1b)
     - Cause of the difference
   * - lane cells after routing (sign-off)
     - 739,827 um2 (739,940 in its record, from run lane_signoff)
     - 653,008 um2
     - ties 5,458 um2 in place of 35,613 (up to 8 pins a tie); clock tree
       25,204 um2 in place of 79,830 (grouped leaves on smaller buffers,
       balance by subtrees)
   * - lane clock-tree cells (area report, 6_final)
     - 79,830 um2, 1,876 cells
     - 25,204 um2, 1,170 cells
     - the same tree rules (runs/lane_tree_trials.rst); the ring's port
       root taken out (0cffd12)
   * - lane ties
     - 4,907
     - 752
     - grouped ties (runs/tie_groups.rst)
   * - lane die
     - 1,234,518 um2 (1,360.80 x 907.20 um)
     - 1,114,049 um2 (1,292.64 x 861.84 um)
     - growth factor 1.13 in place of 1.26 (specification, Lane outline)
   * - lane utilization (make lane-utilization)
     - 62.4%
     - 61.2%
     - the routed cells are 0.9% below the 658,944 um2 that the outline
       assumed (specification, Lane outline)
   * - lane power (clock)
     - 31.56 mW (11.22 mW)
     - 26.16 mW (6.20 mW)
     - fewer and smaller clock buffers: 5.02 mW of the 5.40 mW saved is
       clock power
   * - lane wire length
     - 2,279,630 um
     - 2,160,838 um
     - a smaller die and fewer clock nets; not analysed further
   * - lane setup, hold
     - +0.094429 ns, +0.054768 ns
     - +0.036198 ns, +0.053296 ns
     - within the record's tolerance; setup: the route stage's repair sized
       two buffers of the corrector's read path smaller (Lane setup slack,
       below)
   * - lane clk_core mean arrival, skew
     - 2.124 ns, 0.257 ns
     - 1.989 ns, 0.337 ns
     - mean: a shallower tree; skew: the gated roots' placement (Lane clock
       skew, above)
   * - lane port skew, slow corner
     - clk_core 0.165 ns, clk_ring 0.020 ns
     - clk_core 0.120 ns, clk_ring 0.046 ns
     - clk_core: grouped port subtrees on sg13g2_buf_16; clk_ring: the
       ring's port leaves balanced by the builder with its other leaves
   * - lane clock slew (typical corner)
     - 83.9 ps
     - 123.6 ps (limit 150)
     - leaves on sg13g2_buf_4 and sg13g2_buf_8 in place of sg13g2_buf_16
   * - published lane latency, clk_core and clk_ring
     - 1.693 ns, 0.660 ns
     - 1.680 ns, 0.686 ns
     - the new tree
   * - lane IR drop (VDD)
     - 0.0997% (1.196 mV)
     - 0.119% (1.42 mV)
     - not analysed; the same grid on a smaller die, within the 1.5% share
   * - lane hold buffers (make hold-share-lane)
     - 0.52%
     - 0.65%
     - the check counts every delay cell: 268, of which 180 are named hold
       (0.45% in the flow's report, which counts the named ones)
   * - lane mutants, coverage
     - 30 of 30, 19 of 20; 98.7%, 98.3%
     - the same
     - the RTL and benches are unchanged
   * - top cells (sign-off)
     - 487,415 um2
     - 434,904 um2
     - ties 741 in place of 3,981; clock tree 26,534 um2 in place of 57,879
   * - top die
     - 16,608,159 um2 (5,763.36 x 2,881.68 um)
     - 15,076,639 um2 (5,491.20 x 2,745.60 um)
     - the lane row 272 um shorter, 2:1 kept (specification, Top outline)
   * - top utilization
     - 40.8%
     - 41.4%
     - the core shrank more than the cells, lanes and banks
   * - top power (clock)
     - 145.92 mW (10.94 mW)
     - 120.41 mW (7.12 mW)
     - four lanes at 26.16 mW in place of 31.56, and the top's own tree
   * - top setup, hold
     - +0.45822 ns, +0.051802 ns
     - +0.468139 ns, +0.042847 ns
     - within the record's tolerance; hold: the top's register skew (Top
       register skew, below)
   * - top clk_core mean arrival, skew, port skew
     - 3.710 ns, 0.258 ns, 0.117 ns
     - 3.691 ns, 0.401 ns, 0.193 ns (limit 0.5)
     - the band branch 0.22 to 0.26 ns ahead of the channel and port
       branches on the extraction (Top register skew, below)
   * - top IR drop
     - 0.074% (0.893 mV)
     - 0.059% (0.707 mV)
     - lower lane power on the same grid
   * - top hold buffers (flow)
     - 0.45%
     - 1.07%
     - hold repair at global route, after the route-clock session's balance
       left 52 endpoints under 0 ns (runs/top_tree_trials.rst)
   * - top mutants, coverage
     - 30 of 30, 20 of 20; 98.6%, 98.2%
     - the same
     - unchanged RTL and benches
   * - flat setup, hold
     - +0.1278 ns, +0.0518 ns
     - +0.0362 ns, +0.0428 ns
     - setup: the lane's own worst path; hold: the top's worst path, from
       the band into the bank channel
   * - flat clk_core insertion, skew, port spread, lane pins
     - 4.135, 0.345, 0.2983, 0.019 ns
     - 4.143, 0.476, 0.2034, 0.019 ns
     - skew: the lane's and the top's (above); port spread: the grouped
       port subtrees and the top's new balance to the lane's published
       latency
   * - flat clk_ring insertion, skew, port spread, lane pins
     - 2.658, 0.151, 0.1497, 0.062 ns
     - 2.816, 0.258, 0.1099, 0.034 ns
     - insertion and skew: the lane's new ring tree (published latency
       0.686 ns against 0.660 ns) and the top's balance to it; not analysed
       further
   * - flat hold share
     - 0.59%
     - 0.68%
     - more hold buffers at the top
   * - channels, scan shift, four-state check
     - 40.32 um; pass; pass
     - the same
     - unchanged
   * - extra DRC decks
     - pass at both levels
     - pass at both levels (the top's in a second run, 9,951 s; its first
       run failed when a deck ran out of memory)
     - the first run on the top had the release run's top sign-off beside
       it
   * - make backend wall time
     - 1 h 46 min
     - 1 h 30 min
     - a smaller lane and fewer clock nets to route; the lane's route stage
       ran beside two probes
