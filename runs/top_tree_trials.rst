Top clock tree trials (release 1.1)
===================================

Release 1.0's top tree below the trunk and branches was the builder's own,
on ``sg13g2_buf_2``, ``sg13g2_buf_4`` and ``sg13g2_buf_16``, with the leaves
balanced one by one to the latest leaf: 1,875 cells of 57,961 um2 at the
clock-tree stage, 12.3% of the top's standard-cell area
(``runs/area_classes_release_1_0.txt``). Release 1.1 puts the lane's rules
at the top (``flow/top_cts.tcl``, ``clock_leaves grouped`` in
``flow/dinant_hcu/config.tcl``): leaves by grouping of at most 8 registers on
``sg13g2_buf_4``, ``sg13g2_buf_16`` leaves on the port-register branch, clock
gates moved to their registers, a single ``sg13g2_buf_8`` after each gate of
up to 8 leaves, builder levels on ``sg13g2_buf_2`` and ``sg13g2_buf_16``, and
the balance by subtrees. The trunk, the lane branches and the branch delays
to the lane flops are release 1.0's.

Each trial ran the top's clock-tree stage in a folder of its own with three
threads, on a placement from the release 1.1 flow (grouped ties), with the
release 1.0 lane's timing views and published latency (clk_core 1.693 ns,
clk_ring 0.660 ns):

.. code-block:: text

   FLOW_KIT=build/kit FLOW_LEVEL=dinant_hcu FLOW_OUT=build/trials/NAME \
     FLOW_DESIGN=designs/dinant_hcu.json FLOW_LANE=LANE_VIEWS FLOW_THREADS=3 \
     openroad -no_init -no_splash -exit flow/top_cts.tcl

top_b, top_g1 and top_g2 ran on release 1.0's top floorplan with the ties
grouped (trial ptop of runs/tie_groups.rst); topfp ran on a floorplan and
placement of its own for the new lane outline (1,292.64 x 861.84 um), whose
abstract was written from the new lane's placement (``flow/views.tcl`` with
``FLOW_VIEW=lef`` on build b13's ``3_place.odb``). ``FLOW_CLOCK_LEAVES`` and
``FLOW_BALANCE_MODE`` override the configuration. Area is from
``flow/scripts/area_classes.py`` on each trial's ``4_cts.odb``, the clock
figures from the stage's clock report at the slow corner, on placement
parasitics.

.. list-table::
   :header-rows: 1

   * - Trial
     - Tree
     - Cells at 4_cts
     - Clock tree
     - Balance cells
     - clk_core skew, port window
     - Setup, hold
     - Hold buffers
   * - top_b
     - release 1.0's (``FLOW_CLOCK_LEAVES=builder FLOW_BALANCE_MODE=leaves``)
     - 449,089 um2
     - 57,961 um2, 1,875 cells
     - 673
     - 0.255, 0.032 ns
     - +0.09, +0.05 ns
     - 0.48%
   * - top_g1
     - grouped, balance by leaves (``FLOW_BALANCE_MODE=leaves``)
     - 427,311 um2
     - 36,669 um2, 1,912 cells
     - 1,012
     - 0.188, 0.010 ns
     - +0.08, +0.05 ns
     - 0.39%
   * - top_g2
     - grouped, balance by subtrees
     - 417,381 um2
     - 26,967 um2, 1,266 cells
     - 367
     - 0.142, 0.008 ns
     - +0.07, +0.05 ns
     - 0.35%
   * - topfp
     - as top_g2, on the new outline (5,491.2 x 2,745.6 um)
     - 418,794 um2
     - 27,996 um2, 1,324 cells
     - 418
     - 0.133, 0.013 ns
     - +0.07, +0.04 ns
     - 0.46%

What decided:

- top_g1: the grouped leaves alone took the tree's buffers from 49,923 to
  24,396 um2, but the balance by leaves then put 1,012 cells in. The latest
  leaves were those behind the four ``g_batch`` load gates of the queue (72
  registers each, so a builder tree after a weak ``sg13g2_slgcp_1``) at 4.017
  ns, against 2.086 ns for the earliest, and the top balances to its latest
  leaf. Every other leaf got a cell of its own.
- top_g2: the balance by subtrees (``flow/scripts/clock_balance.tcl``) served
  the same gaps with 367 cells, mostly in front of whole early subtrees. The
  leaves ended within 4.019 to 4.153 ns, so the branch delays to the lane
  flops (4.033 ns) needed no cells on the register and channel branches.
- topfp: the same tree on the new outline. Its top flops arrive 45 ps after
  the release lane's flops (4.004 against 3.959 ns), since the latest
  gated leaves set the balance target; the branch delays only add delay.

The grouped tree with the balance by subtrees is the top's setting.

Global route of the first full top build (build t13)
----------------------------------------------------

Build t13 (``make backend`` at commit 51594b7 with leaf by count on the lane
of build b13) passed the tree stage (clock tree as in topfp, skew 0.131 ns,
setup +0.04 and hold +0.05 ns) and the route stage's clock session, which
read hold -0.050 ns at 27 endpoints after balancing on its own global
routes. The route stage's own global route then gave setup -2.59 ns and hold
-0.263 ns at 563 endpoints, and its hold repair put in about ten buffers a
minute; the incremental global route after it stopped with GRT-0232
(congestion too high).

The worst hold paths ran from the queue's head registers in the band to the
walk's copies in the bank channel, whose clock came 0.6 ns later at the fast
corner: the channel branch's net between ``clkbuf_1_0_0_clk_core_channel_out``
and ``clkbuf_1_0_1_clk_core_channel_out``, 264 um apart in the channel, was
routed from y = 1,065 um down to y = 641 um, below the lower bank row, about
900 um of wire (0.18 pF). The channel's horizontal capacity was the limit:
Metal2 is derated by 68% and Metal3 by 52% there.

Four global routes of t13's ``5_route_clock.odb`` (three threads each, the
same database, parasitics from ``estimate_parasitics -global_routing``):

.. list-table::
   :header-rows: 1

   * - Trial
     - Setting
     - Setup (slow)
     - Hold (fast)
   * - gr_d
     - as built: Metal3 adjustment 0.50
     - -2.588 ns
     - -0.263 ns at 563 endpoints
   * - gr_a
     - Metal3 adjustment 0.30 for the router
     - -0.922 ns
     - -0.057 ns at 78 endpoints
   * - gr_b
     - clock nets on Metal4 and Metal5 (``set_routing_layers -clock``)
     - -1.394 ns
     - -0.132 ns at 22 endpoints
   * - gr_c
     - both
     - -0.917 ns
     - -0.048 ns at 54 endpoints

gr_a's setting, the router keeping 0.30 of Metal3 back at the top, became
the top's ``global_route_adjustments``; the clock layers were left as they
were, since gr_c gained little over gr_a. The next full build is recorded in
runs/release_1_1_builds.rst.
