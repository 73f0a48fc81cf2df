Release 1.1, first release run
==============================

The first release run of release 1.1, run release_1_1: both levels built
to GDS and signed off by one ``make signoff SIGNOFF_RUN=release_1_1
THREADS=8`` in a fresh clone of main at commit 84f313b, with its build
folder empty, placed where sign-off's lock check applies. The RTL is that
of release 1.0 (frozen at c29eda7); the flow is the release 1.1 flow of
``runs/release_1_1_builds.rst``. Slack is sign-off's unless a line says
otherwise.

Outcome: both levels pass sign-off at the release bars with every release
1.1 goal met, and every own check passed as it stood in the run. After the
run, the flat check of the port-register spread was found to judge fewer
registers than the specification names port registers; judged on the
specification's, the run misses that target for ``clk_ring`` (0.3948 ns
against 0.3 ns; Lane clk_ring port skew and the port-register spread,
below). The run is therefore not release 1.1. The tree is fixed since
0cffd12, and the release run was made again from a fresh clone at the
start of a session: run release_1_1b, whose record is
``runs/release_1_1.rst``.

Runs
----

.. code-block:: text

   release run   commit 84f313b, started 22:06:50, fresh clone, empty build folder
                 make signoff SIGNOFF_RUN=release_1_1 THREADS=8, exit status 0 at 00:08:43
                 (2 h 2 min): make backend 22:06:50 to 23:31:35, sign-off of the lane
                 to 23:36:57, of the top to 00:02:10, then flat timing, the own checks,
                 the four-state check, the budgets and the hand-off
   lane extra    signoff run signoff/hcu_lane.toml --only drc -j 3, own --out, on the
   decks         release GDS, started 22:39:18 once the lane's GDS was written, beside
                 the top's build
   top extra     make drc-extra THREADS=6 in the same clone and build folder, started
   decks         23:31:49 once make backend had ended, beside the release run's sign-off

The two extra-deck runs read the GDS files that the release run signs off;
each file's sha256 was taken before its run and checked after it (below).
The release run's sign-off of each level ran at eight threads beside the
top's extra decks at six, on 15 cores.

The release run rebuilt the databases of builds b15 (lane) and t15 (top),
which were built by make at 617eee4 in another folder: the lane's
``4_cts.odb``, ``5_route.odb``, ``6_final.odb`` and ``6_final.def`` and the
top's ``5_route.odb`` and ``6_final.def`` are byte for byte the same, as are
both levels' area reports, the pictures and the flat timing table. The GDS
files differ from b15's and t15's in their records' timestamps only, as
they did between two clones in run clean_build. No stage input differs in
content between 617eee4 and 84f313b.

Stage wall times, from the end of each stage's log (8 threads):

.. code-block:: text

   hcu_lane    synthesis 20 s, floorplan 3 s, placement 1 min 22 s, clock tree 1 min 39 s,
               route 17 min 13 s, ECO (two rounds) 10 min 50 s, final 46 s, GDS 5 s,
               views (lef, slow, fast, typical) 43 s
   dinant_hcu  synthesis 24 s, floorplan 5 s, placement 1 min, clock tree 1 min 59 s,
               route clock session 46 s, route 30 min 5 s, ECO (two rounds) 10 min 5 s,
               final 45 s, GDS 10 s
   both        pictures, area reports and hand-off to 23:31; make backend 1 h 25 min
               in all (1 h 46 min in run release_1_0)

Flow figures (each stage's own report; the same as builds b15 and t15):

.. code-block:: text

   hcu_lane    tree stage    setup +0.10 ns, hold +0.05 ns, skew 0.290 ns, port window
                             0.120 ns; 241 balance delay cells; hold buffers 0.43%
               ECO           two rounds, 2 cells added, then none
               final         setup +0.11 ns slow, hold +0.05 ns fast
                             clk_core mean 1.946 ns, insertion 2.408 ns, skew 0.495 ns,
                             port window 0.154 ns (slow)
                             published latency clk_core 1.678 ns, clk_ring 0.607 ns
                             hold buffers 0.45%, utilization 61.2%
   dinant_hcu  tree stage    setup +0.06 ns, hold +0.06 ns, clk_core skew 0.155 ns
               route clock   global route, balanced: hold -0.042 ns at 57 endpoints
               route stage   hold repair at 203 endpoints, 0 router violations
               ECO           round 1 extracted setup -1.345 -> +0.359 ns, 48 cells
                             added, 159 resized; round 2 +0.273 -> +0.441 ns, 1 added,
                             16 resized
               final         setup +0.43 ns slow, hold +0.05 ns fast; clk_core skew
                             0.389 ns, clk_ring 0.067 ns (slow); hold buffers 1.13%,
                             utilization 41.4%

Verdicts
--------

The lines that sign-off printed last in the release run:

.. code-block:: text

   hcu_lane     SIGNOFF PASS hcu_lane: 29 passed; not applicable: frozen, macros, rebuilt,
                levels, faults
                lock 3 of 3, record 17 of 17, goals 6 of 6, slack 36 of 36, electrical
                19 of 19, clocks 16 of 16, drc 3 of 3 (main decks, 320 s; "the kit's
                extra rules were not run: this is a release of over 10,000 cells"),
                lvs 8 of 8, ir 2 of 2, mutants 2 of 2, gatesim 24 of 24
                setup_slack_ns=0.11194 hold_slack_ns=0.051503 power_mw=26.156
                die_area_um2=1.114e+06 cell_area_um2=6.5301e+05
   dinant_hcu   SIGNOFF PASS dinant_hcu: 31 passed; not applicable: frozen, rebuilt, faults
                lock 3 of 3, record 21 of 21, goals 4 of 4, slack 36 of 36, electrical
                19 of 19, clocks 16 of 16, drc 3 of 3 (main decks, 590 rules, 1,510 s;
                extra rules not run, as above), lvs 11 of 11 (617,765 instances,
                24,232 nets, 1,388 ports compared), ir 2 of 2, mutants 2 of 2, gatesim
                24 of 24, levels 1 of 1, macros 11 of 11
                setup_slack_ns=0.433496 hold_slack_ns=0.052423 power_mw=120.37 (each
                hcu_lane counted with the 26.16 mW of its own run)
                die_area_um2=1.5077e+07 cell_area_um2=4.3497e+05

The goals of release 1.1 stand as ``[[goal]]`` entries in each level's
configuration, and sign-off's goals check judged them in the release run:

.. code-block:: text

   hcu_lane     cell_area_um2 653,013 um2 (at most 670,000)
                power_mw 26.156 mW (at most 28)
                die_area_um2 1,114,049 um2 (at most 1,140,000, and the limit 1,250,000)
                bench latency 37 (at most 40), interval 12 (at most 12)
   dinant_hcu   die_area_um2 15,076,639 um2 (at most 15,500,000, and the limit 16,900,000)
                bench particle interval 2.994 (at most 3), issue interval 1 (at most 1)

The lane's clock-tree cells, whose goal is 30,000 um2 at most, are measured
by the project's area report (``flow/scripts/area_classes.py``, part of make
backend): 25,238 um2 in 1,174 cells in the routed lane, gates, delay cells
and dummy loads included. The top's cell area and power are recorded
figures (``top_cell_area_um2``, ``top_power_mw``), which the record check
held to runs/signoff.csv.

Other figures from the two runs' reports:

.. code-block:: text

   hcu_lane     clk_core mean arrival 1.946 ns, skew 0.495 ns, clock slew 128.4 ps
                (typical corner, at most 150)
                port skew, slow corner: clk_core 0.118 ns (at most 0.3), clk_ring
                0.329 ns (at most 0.8; sign-off's port_skew_ns figure is the larger)
                IR drop 0.117% (1.409 mV) on VDD, 0.101% on VSS
                power 26.16 mW: clock 6.20, sequential 12.45, combinational 7.51
                mutants of the default draw 30 of 30 (1 other proved equivalent),
                control 19 of 20 (survivor 93: the corrector's adder operand clock
                gate's enable stuck at 1); coverage 98.7% of lines, 98.3% of branches
   dinant_hcu   clk_core mean arrival 3.641 ns, skew 0.389 ns, clock slew 91.5 ps
                port skew, slow corner: clk_core 0.213 ns (at most 0.5), clk_ring
                0.032 ns (at most 1.2)
                IR drop 0.059% (0.703 mV) on VDD, 0.059% (0.707 mV) on VSS
                power 120.37 mW, clock 7.08 mW
                mutants of the default draw 30 of 30 (3 others proved equivalent),
                control 20 of 20; coverage 98.6% of lines, 98.2% of branches

Then ``make budgets`` wrote ``doc/partition_budgets.csv`` and ``.rst`` (25
rows, 33 figures from this run), and ``make handoff`` wrote the hand-off
again: 29 files and 29 logs, its manifest naming commit 84f313b with the
tree dirty by those two generated files, which are committed after the
run. GDS checksums (``build/signoff/gds.sha256``): lane 5957d699...6bf, top
e08dfafb...a9e.

Own checks
----------

``make -k flat-timing target-checks four-state`` inside make signoff:

.. code-block:: text

   FLAT TIMING PASS
   mode   corner     setup      hold  clock     insertion    skew port_spread lane_pins
   func   slow     0.1119    0.1553  clk_core     4.2175  0.5645      0.2231    0.0369
   func   slow     0.1119    0.1553  clk_ring     2.8395  0.3952      0.0791    0.0177
   func   fast     3.1903    0.0515  clk_core     1.7980  0.2056      0.0716    0.0087
   func   fast     3.1903    0.0515  clk_ring     1.2501  0.1737      0.0281    0.0060
   shift  slow     7.5711    0.1554  clk_core     4.2175  0.5645      0.2231    0.0369
   shift  slow     7.5711    0.1554  clk_ring     2.8395  0.3952      0.0791    0.0177
   shift  fast     9.1166    0.0515  clk_core     1.7980  0.2056      0.0716    0.0087
   shift  fast     9.1166    0.0515  clk_ring     1.2501  0.1737      0.0281    0.0060
   SCAN SHIFT PASS hcu_lane: 3 chains shift their traced length
   SCAN SHIFT PASS dinant_hcu: 15 chains shift their traced length
   HOLD SHARE PASS: 0.69% of standard-cell area, flat, dinant_hcu and 4 x hcu_lane, limit 10.0%
   HOLD SHARE PASS: 0.65% of standard-cell area, hcu_lane, limit 10.0%
   LANE UTILIZATION PASS: 61.2% of the core, target 62% within 2 points
   LANE CHANNELS PASS: u_lane0-u_lane1 40.32, u_lane1-u_lane2 40.32, u_lane2-u_lane3 40.32 um, limit 50.0 um
   XCHECK PASS hcu_lane: 5 control outputs known in every sample, 400 clk_core cycles after release
   XCHECK PASS dinant_hcu: 11 control outputs known in every sample, 400 clk_core cycles after release

The flat worst hold path (fast corner, 0.0515 ns) ends at
``u_lane1/u_record_buffer/g_context[2].g_word[2].value[47]``, one of the
lane's latest registers (Lane clock skew, below).

Area by class
-------------

The release run's area reports (``build/LEVEL/reports/area_classes.txt``)
are byte for byte those of builds b15 and t15, whose excerpt is
``runs/area_classes_release_1_1_builds.txt``; release 1.0's is
``runs/area_classes_release_1_0.txt``. In the routed databases:

.. code-block:: text

                         release 1.0                release 1.1
   lane clock tree       79,830 um2, 1,876 cells    25,238 um2, 1,174 cells
   lane ties             4,907 (35,613 um2)         752 (5,458 um2)
   top clock tree        57,879 um2                 26,512 um2, 1,218 cells
   top ties              3,981 (28,893 um2)         741 (5,378 um2)

Extra DRC decks
---------------

The release bars leave the kit's extra DRC rules out at levels of over
10,000 cells, so both levels' sign-off DRC above ran the main decks.

.. code-block:: text

   hcu_lane    signoff run signoff/hcu_lane.toml --only drc -j 3, own --out, on the
               release GDS (sha256 5957d699...6bf before and after, sha256sum --check OK)
               PASS drc 3 of 3 items passed, 855 s: ran 862 KLayout rules,
               0 violations; note: density was not checked
   dinant_hcu  make drc-extra THREADS=6 in the release clone, build folder of the run,
               started 23:31:49: signoff run signoff/dinant_hcu.toml --only drc -j 6,
               own --out, on the release GDS (sha256 e08dfafb...a9e before and
               after, sha256sum --check OK)
               PASS drc 3 of 3 items passed, 12,067 s: ran 862 KLayout rules,
               0 violations; notes: the banks the kit's black boxes, density was
               not checked
               make drc-extra ended at 02:53 with exit status 0, 3 h 21 min in all

The extra decks' last two, extra0 and the latch-up deck extra4, ended at
02:52; every deck's report database holds no item.

Neither level's run checked the kit's density rules ("density was not
checked"), which apply after metal fill. The block carries no metal fill,
so its density is left to the chip's fill, as in release 1.0.

Lane clock skew
---------------

The lane's ``clk_core`` skew is 0.495 ns in sign-off against 0.257 ns in
release 1.0, over the 0.35 ns share that was derived for release 1.0's
tree, and it sets the flat ``clk_core`` skew, 0.565 ns against the limit of
0.6 ns. At the tree stage it was 0.290 ns. A probe of build b15's databases,
whose lane is the release run's, walked the whole ``clk_core`` tree (1,080
nets, 4,722 registers) at the slow corner on the tree stage's placement
estimates (``4_cts.odb``, 0.290 ns) and on the final extraction
(``6_final.odb`` with ``6_final_slow.spef``, 0.495 ns), and compared each
stage's cell and wire delay:

.. code-block:: text

   stage, change from the tree stage to routing (ns)   earliest register  latest register
   clk_core port net and root sg13g2_buf_16             -0.159             -0.159
   inner sg13g2_buf_16 levels                           -0.029             -0.038
   clock gate sg13g2_slgcp_1                            -0.025             +0.102
   gated root sg13g2_buf_8, cell and wire               -0.030             +0.066
   leaf sg13g2_buf_4                                    -0.020             +0.004

   earliest: u_criterion/u_root_den/root_exponent[4]   2.062 -> 1.798 ns
   latest:   u_record_buffer/g_context[2].g_word[2].value[54]   2.317 -> 2.292 ns
   (arrivals with the SDC's sg13g2_buf_2 on the clock pin)

Most of the growth is one net: ``u_record_buffer/g_context[2].g_word[2].
word_clock``, from the word's ``sg13g2_slgcp_1`` clock gate to its single
load, the word's ``sg13g2_buf_8`` gated root. It is routed over 175.8 um
(65.8 um on Metal3, 110.0 um on Metal4, read from ``6_final.def``) for a
half-perimeter of 108 um, 1.64 times; among the other two-pin clock nets
the median is 0.98 and the next worst 1.13. Its wire capacitance is 45.5
fF extracted against 22.1 fF estimated, and the gate's output slew 0.345
ns against 0.201 ns (0.13 to 0.21 ns at the other 17 word gates). That
slew adds 0.10 ns to the gate and 0.10 ns to the ``sg13g2_buf_8``, so the
word's 64 registers sit 0.167 ns above the next group. Leaving those 64
registers out, the routed skew would be about 0.328 ns (an estimate: the
group was left out, not timed on another route). The detour is in the
route stage's database already (``5_eco_before_slow.spef`` holds the same
45.5 fF); the ECO routes only the lane's port clock nets again, and no
clock buffer was added or resized after the tree stage. The rest of the
growth, about 0.04 ns, is the criterion's gate nets extracting lighter
than estimated (10.1 against 14.8 fF), which makes its registers the
earliest.

Why the tree is this sensitive: the gated root is placed at the mean of
its leaves (``buffer_gated_net``) and the clock gate at the centre of its
registers (``centre_clock_gates``), so a weak ``sg13g2_slgcp_1`` drives the
gated root over 60 to 108 um on the record buffer's words, with slews of
0.15 to 0.20 ns at the tree stage. The probe did not find why the router
took the detour (no congestion map or guides were read), and no reroute
of the net was timed. A fix, not made in release 1.1, would place the
gated root at the gate's output pin, and report the lane's skew on the
route stage's extraction so that such a detour shows before sign-off.

Lane clk_ring port skew and the port-register spread
----------------------------------------------------

Sign-off's lane figure ``port_skew_ns`` is the larger of the two clocks'
items: 0.329 ns is ``clk_ring``'s (limit 0.8 ns), and ``clk_core``'s is
0.118 ns (limit 0.3 ns), against 0.165 ns and 0.020 ns in release 1.0. A
probe of build b15's ``clk_ring`` tree (the release run's lane), at the slow
corner on the tree stage's estimates and on the final extraction, found
the ring's 18 output registers (``out_data``, ``out_valid``, ``out_first``)
the 18 latest ``clk_ring`` sinks, 1.186 to 1.250 ns against a mean of 0.921
ns, and the other 297 registers at 0.870 to 0.947 ns:

.. code-block:: text

   below the third tree level (ns, cell + wire)
   out_data[2]        port root sg13g2_buf_8 0.114 + 0.001; builder level sg13g2_buf_16
                      0.113 + 0.003; builder level sg13g2_buf_16 0.138 + 0.007 (net
                      553 um, 113 fF); port leaf sg13g2_buf_16 0.146 + 0.010 (6
                      registers over 398 um)                              0.532 in all
   transfer_set[20]   one leaf sg13g2_buf_4 0.197 + 0.004 (8 registers)    0.201 in all

The lateness is built by the tree, not by routing: at the tree stage the
output registers were already 0.362 ns after the mean, and their nets route
within 3% of their half-perimeter. The flow hangs the ring's 18 port
registers on an ``sg13g2_buf_8`` root at their centre, with 3 leaves of 6
along 600 um of the south edge. The tree builder takes the root as one sink,
like the ring's 38 single leaves, and built two more ``sg13g2_buf_16`` levels
above it; nothing balances ``clk_ring`` afterwards (the balance by subtrees
runs on ``clk_core``).

The port-register spread across the four lanes, 0.3 ns in flat timing, is
a target of the requirements. ``make flat-timing`` judged it on the flops
that the flow's own rule names port registers: flops wired to a port
through buffers only, 349 a lane. For the ring these are its 18 output
registers. The specification (Lane) defines the port registers
as the first and last flops on each path from or to a port, which for the
ring also takes its input registers (packet position, address and write
data, 47 of them), which its packet decode feeds; sign-off's port-skew item
also counts 65 ``clk_ring`` port registers. With the check's rule
brought to the specification's (``scripts/flat_timing/port_registers.tcl``,
413 port registers a lane), ``make flat-timing THREADS=4`` on builds b15
and t15, whose databases are the release run's, fails:

.. code-block:: text

   FLAT TIMING FAIL
   mode   corner     setup      hold  clock     insertion    skew port_spread lane_pins
   func   slow     0.1119    0.1553  clk_core     4.2175  0.5645      0.2444    0.0369
   func   slow     0.1119    0.1553  clk_ring     2.8395  0.3952      0.3948    0.0177
   func   fast     3.1903    0.0515  clk_core     1.7980  0.2056      0.0870    0.0087
   func   fast     3.1903    0.0515  clk_ring     1.2501  0.1737      0.1737    0.0060
   fail port_register_spread clk_ring func slow 0.3948 ns  (limit 0.3 ns), the same in shift mode

So run release_1_1 misses one target of release 1.0, the flat port-register
spread of ``clk_ring`` at the slow corner (0.3948 ns against 0.3 ns), which
the check as it stood in the run (the flow's rule) reported as 0.0791 ns.
Release 1.0's databases (run release_1_0's build folder) under the same
rule, ``tclsh scripts/flat_timing/flat_timing.tcl -threads 4`` with its own
output folder: FLAT TIMING PASS, 413 port registers a lane, port-register
spread ``clk_core`` 0.2983 ns (0.265 ns by the flow's rule) and
``clk_ring`` 0.1497 ns at the slow corner. Release 1.0 meets the target on
the specification's port registers, with 1.7 ps to spare on ``clk_core``.

The fix, in ``flow/cts.tcl`` since 0cffd12: the ring's port root is taken
out after the leaves are grouped, and its 3 leaves hang on the ``clk_ring``
net, where the builder balances them with the ring's other leaves. Tree
trials on the release placement (``3_place.odb`` of build b15), slow corner,
tree stage:

.. code-block:: text

   trial   change                                      clk_ring skew  ring port registers vs mean
   b15     release run's tree                          0.432 ns       +0.28 to +0.36 ns
   ring1   builder kept off the ring's root net         0.336 ns       +0.21 to +0.27 ns
   ring2   ring's and clk_core's south root taken out   0.106 ns       -0.05 to +0.04 ns;
                                                                       clk_core window 0.142 ns
                                                                       (0.120 in b15)
   ring3   ring's root taken out                        0.106 ns       -0.05 to +0.04 ns;
                                                                       clk_core as in b15

Ring3's ``clk_core`` figures are b15's (mean 2.133 ns, skew 0.290 ns, port
window 0.120 ns), setup +0.10 ns and hold +0.05 ns.

Builds b16 and t16
------------------

``make backend THREADS=8`` at 0cffd12 in the main checkout's build folder,
which held builds b15 and t15: make rebuilt the lane from its tree stage
(``flow/cts.tcl`` and ``flow/finish.tcl`` changed) and the top from
synthesis on the lane's new views, 00:24 to 02:02. These are builds, not a
release run. Sign-off ran in folders of their own at the release bars; the
lane's in its usual folder, which the top's LVS and levels checks read.

.. code-block:: text

   hcu_lane    tree stage   as trial ring3: clk_ring skew 0.106 ns, clk_core as b15
               ECO          two rounds, nothing changed
               final        setup +0.04 ns slow, hold +0.05 ns fast
               (flow)       clk_core mean 1.989 ns, insertion 2.288 ns, skew 0.337 ns,
                            port window 0.152 ns; clk_ring mean 1.042 ns, skew
                            0.114 ns, port registers 0.996 to 1.020 ns
                            published latency clk_core 1.680 ns, clk_ring 0.686 ns
                            hold buffers 0.45%, utilization 61.2%
               6_final      clock tree 25,204 um2 (1,170 cells), 752 ties
               sign-off     signoff run signoff/hcu_lane.toml --release -j 6
                            --out build/signoff/hcu_lane
                            SIGNOFF PASS hcu_lane: 29 passed; record 17 of 17 against
                            runs/signoff.csv, goals 6 of 6, drc 3 of 3 (main decks),
                            lvs 8 of 8, clocks 16 of 16
                            setup_slack_ns=0.036198 hold_slack_ns=0.053296
                            power_mw=26.159 (clock 6.20) cell_area_um2=653,008
                            clock skew 0.337 ns; port skew clk_core 0.120 ns,
                            clk_ring 0.046 ns; clock slew 123.6 ps; IR drop 0.119%
                            mutants 30 of 30, 19 of 20; coverage 98.7%, 98.3%
   dinant_hcu  route clock  global route, balanced: hold -0.033 ns at 52 endpoints
               ECO          round 1 47 cells added, 160 resized; round 2 1 added,
                            13 resized
               final        setup +0.47 ns slow, hold +0.04 ns fast; clk_core skew
               (flow)       0.401 ns, clk_ring 0.068 ns (slow); hold buffers 1.07%,
                            utilization 41.4%
               6_final      clock tree 26,534 um2 (1,218 cells), 741 ties
               sign-off     signoff run signoff/dinant_hcu.toml --release -j 8
                            --out build/try/dinant_hcu16
                            SIGNOFF PASS dinant_hcu: 31 passed; record 21 of 21 against
                            runs/signoff.csv, goals 4 of 4, drc 3 of 3 (main decks,
                            1,590 s), lvs 11 of 11, levels 1 of 1
                            setup_slack_ns=0.468139 hold_slack_ns=0.042847
                            power_mw=120.41 (clock 7.12) cell_area_um2=434,904
                            clk_core mean 3.691 ns, skew 0.401 ns, port skew 0.193 ns;
                            IR drop 0.059%

``make flat-timing THREADS=4`` on b16 and t16, with the specification's port
registers (413 a lane):

.. code-block:: text

   FLAT TIMING PASS
   mode   corner     setup      hold  clock     insertion    skew port_spread lane_pins
   func   slow     0.0362    0.1336  clk_core     4.1430  0.4761      0.2034    0.0193
   func   slow     0.0362    0.1336  clk_ring     2.8157  0.2582      0.1099    0.0336
   func   fast     3.1820    0.0428  clk_core     1.8119  0.2123      0.0767    0.0067
   func   fast     3.1820    0.0428  clk_ring     1.2233  0.0949      0.0486    0.0171
   shift  slow     7.5279    0.1336  clk_core     4.1430  0.4761      0.2034    0.0193
   shift  fast     9.1015    0.0428  clk_core     1.8119  0.2123      0.0767    0.0067

``make -k target-checks four-state THREADS=4`` on b16 and t16:

.. code-block:: text

   SCAN SHIFT PASS hcu_lane: 3 chains shift their traced length
   SCAN SHIFT PASS dinant_hcu: 15 chains shift their traced length
   HOLD SHARE PASS: 0.68% of standard-cell area, flat, dinant_hcu and 4 x hcu_lane, limit 10.0%
   HOLD SHARE PASS: 0.65% of standard-cell area, hcu_lane, limit 10.0%
   LANE UTILIZATION PASS: 61.2% of the core, target 62% within 2 points
   LANE CHANNELS PASS: u_lane0-u_lane1 40.32, u_lane1-u_lane2 40.32, u_lane2-u_lane3 40.32 um, limit 50.0 um
   XCHECK PASS hcu_lane: 5 control outputs known in every sample
   XCHECK PASS dinant_hcu: 11 control outputs known in every sample

The ring's port registers now sit within 0.05 ns of the ring's mean in the
lane, and the flat ``clk_ring`` port-register spread is 0.1099 ns. The
lane's ``clk_core`` skew is 0.337 ns against 0.495 ns in run release_1_1,
and the record-buffer word's gate net that set it there is routed at its
half-perimeter (108.0 um in place of 175.8 um): the tree is the same, and
the route changed with the ring's leaves. The skew's dependence on one
route (Lane clock skew, above) stays. Flat setup is +0.0362 ns against
+0.1119 ns, its worst path inside a lane (the lane's own setup slack is
+0.036 ns against +0.112 ns); flat hold +0.0428 ns against +0.0515 ns.
Neither change was analysed further.

Against release 1.0
-------------------

Release 1.0's figures are those of run release_1_0. Sign-off's record
tolerance is 2% (of the period for a slack, 0.2 ns).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
     - Cause of the difference
   * - lane cells after routing (sign-off)
     - 739,827 um2 (739,940 in its record, from run lane_signoff)
     - 653,013 um2
     - ties 5,458 um2 in place of 35,613 (up to 8 pins a tie); clock tree
       25,238 um2 in place of 79,830 (grouped leaves on smaller buffers,
       balance by subtrees)
   * - lane clock-tree cells (area report, 6_final)
     - 79,830 um2, 1,876 cells
     - 25,238 um2, 1,174 cells
     - the same tree rules (runs/lane_tree_trials.rst)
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
     - fewer and smaller clock buffers: 5.03 mW of the 5.40 mW saved is clock power
   * - lane wire length
     - 2,279,630 um
     - 2,157,994 um
     - a smaller die and fewer clock nets; not analysed further
   * - lane setup, hold
     - +0.094429 ns, +0.054768 ns
     - +0.111941 ns, +0.051503 ns
     - within the record's tolerance; a new build
   * - lane clk_core mean arrival, skew
     - 2.124 ns, 0.257 ns
     - 1.946 ns, 0.495 ns
     - mean: a shallower tree; skew: one detoured gate net and the gates'
       placement (Lane clock skew, above)
   * - lane port skew, slow corner
     - clk_core 0.165 ns, clk_ring 0.020 ns
     - clk_core 0.118 ns, clk_ring 0.329 ns
     - clk_core: grouped port subtrees on sg13g2_buf_16; clk_ring: Lane
       clk_ring port skew, above
   * - lane clock slew (typical corner)
     - 83.9 ps
     - 128.4 ps (limit 150)
     - leaves on sg13g2_buf_4 and sg13g2_buf_8 in place of sg13g2_buf_16
   * - published lane latency, clk_core and clk_ring
     - 1.693 ns, 0.660 ns
     - 1.678 ns, 0.607 ns
     - the new tree
   * - lane IR drop (VDD)
     - 0.0997% (1.196 mV)
     - 0.117% (1.409 mV)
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
     - 434,970 um2
     - ties 741 in place of 3,981; clock tree 26,512 um2 in place of 57,879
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
     - 120.37 mW (7.08 mW)
     - four lanes at 26.16 mW in place of 31.56, and the top's own tree
   * - top setup, hold
     - +0.45822 ns, +0.051802 ns
     - +0.433496 ns, +0.052423 ns
     - within the record's tolerance; a new build
   * - top clk_core mean arrival, skew, port skew
     - 3.710 ns, 0.258 ns, 0.117 ns
     - 3.641 ns, 0.389 ns, 0.213 ns (limit 0.5)
     - the grouped tree below the trunk and branches, balanced by subtrees;
       skew and port skew not analysed further
   * - top IR drop
     - 0.074% (0.893 mV)
     - 0.059% (0.707 mV)
     - lower lane power on the same grid
   * - top hold buffers (flow)
     - 0.45%
     - 1.13%
     - hold repair at 203 endpoints at global route, against 1 (runs/top_tree_trials.rst)
   * - top mutants, coverage
     - 30 of 30, 20 of 20; 98.6%, 98.2%
     - the same
     - unchanged RTL and benches
   * - flat setup, hold
     - +0.1278 ns, +0.0518 ns
     - +0.1119 ns, +0.0515 ns
     - worst setup inside a lane; worst hold at a late record-buffer word
   * - flat clk_core insertion, skew, port spread, lane pins
     - 4.135, 0.345, 0.265, 0.019 ns
     - 4.218, 0.565, 0.223, 0.037 ns
     - skew: the lane's; the rest: the top's new balance to the lane's
       published latency
   * - flat clk_ring insertion, skew, port spread, lane pins
     - 2.658, 0.151, 0.122, 0.062 ns
     - 2.840, 0.395, 0.079, 0.018 ns
     - skew: the lane's late ring register (above); the rest: the new
       balance
   * - flat hold share
     - 0.59%
     - 0.69%
     - more hold buffers at the top
   * - channels, scan shift, four-state check
     - 40.32 um; pass; pass
     - the same
     - unchanged
   * - extra DRC decks
     - pass at both levels
     - pass at both levels (above)
     -
   * - make backend wall time
     - 1 h 46 min
     - 1 h 25 min
     - a smaller lane and fewer clock nets to route
