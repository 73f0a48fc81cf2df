Lane clock tree trials (release 1.1)
====================================

Release 1.0's lane tree holds 1,876 cells of 79,830 um2 at the clock-tree
stage, 10.9% of the lane's standard-cell area: 1,688 buffers, nearly all
``sg13g2_buf_16``, and 122 dummy loads (``runs/area_classes_release_1_0.txt``).
The builder clustered the sinks itself and left 1,020 leaves of 5.0 sinks on
average, 577 of them with 4. Release 1.1's bound for the lane's clock-tree
cells is 30,000 um2.

Each trial below ran the lane's clock-tree stage (``flow/cts.tcl``) on release
1.0's placement (``3_place.odb`` of run release_1_0) with four threads, in a
folder of its own, with ``FLOW_CLOCK_LEAVES=grouped`` and the other settings
named. Area is from ``flow/scripts/area_classes.py`` on each trial's
``4_cts.odb``; the clock figures are the stage's own clock report at the
slow corner (insertion, skew, port-register window) and its slack report, on
placement parasitics. None of the trials went on to routing. A trial is run as:

.. code-block:: text

   mkdir -p build/trials/NAME && ln -s RELEASE_BUILD/hcu_lane/3_place.odb build/trials/NAME/
   FLOW_CLOCK_LEAVES=grouped FLOW_GATED_TREE_LOADS=0 FLOW_THREADS=4 FLOW_LEVEL=hcu_lane \
     FLOW_OUT=build/trials/NAME FLOW_DESIGN=designs/hcu_lane.json \
     openroad -no_init -no_splash -exit flow/cts.tcl

``FLOW_GATED_TREE_LOADS`` (8 in tree_t2, 0 after), ``FLOW_TREE_CELLS``,
``FLOW_TREE_SINK_CELL``, ``FLOW_GATED_ROOT_CELL``, ``FLOW_GATE_MOVES`` and
``FLOW_BALANCE_QUANTILE`` override the lane's configuration for a trial. The
settings named for each trial are against the configuration as it stood
then: ``clock_leaves builder``, no gate moves, no gated roots and a balance
quantile of 0.75. Since tree_t10 the configuration holds tree_t10's
settings.

The grouped tree
----------------

``clock_leaves grouped`` (``flow/scripts/clock_leaves.tcl``) cuts the
registers of every clock net into groups of equal size of at most 8 by
halving along the longer side of their spread (``flow/scripts/groups.tcl``),
and puts a leaf buffer at each group's centre: ``sg13g2_buf_4`` on the core,
``sg13g2_buf_16`` on the port-register nets. The leaves are marked as netlist
cells, so that the builder takes them as sinks instead of skipping their nets
(CTS-0105 is raised only for the builder's own cells of source type timing),
and the builder builds the levels above them on the nets given by
``-clk_nets``. The port roots stay on ``sg13g2_buf_8``, placed before the
tree, as in release 1.0.

.. list-table::
   :header-rows: 1

   * - Run
     - Setting
     - Cells at 4_cts
     - Clock tree
     - Skew (before leaf balance)
     - Port window
     - Setup, hold
     - Hold buffers
   * - release 1.0
     - builder clusters the sinks
     - 734,729 um2
     - 79,830 um2, 1,876 cells
     - 0.319 ns, 3 delay cells
     - 0.242 ns
     - +0.04, +0.05 ns
     - 0.41%
   * - tree_t1
     - grouped, no ``-clk_nets``
     - 783,610 um2
     - not measured
     - 0.286 ns, 159 delay cells
     - 0.154 ns
     - -0.12, +0.05 ns
     - 0.38%
   * - tree_t2
     - grouped, builder on the ports' and port roots' nets and on gated
       nets of more than 8 leaves
     - 705,324 um2
     - 43,219 um2, 2,432 cells
     - 0.690 ns (2.601 ns), 1,552 delay cells
     - 0.242 ns
     - -0.10, +0.01 ns
     - 1.42%
   * - tree_t3
     - grouped, builder on every gated net too
     - 692,315 um2
     - 37,335 um2, 1,695 cells
     - 0.442 ns (1.222 ns), 613 delay cells
     - 0.144 ns
     - +0.07, +0.04 ns
     - 0.43%
   * - tree_t4
     - as tree_t3, builder list ``sg13g2_buf_4 sg13g2_buf_16`` and
       ``-sink_clustering_buffer sg13g2_buf_4``
     - 692,469 um2
     - 37,467 um2, 1,695 cells
     - 0.442 ns (1.222 ns), 613 delay cells
     - 0.144 ns
     - +0.09, +0.04 ns
     - 0.44%

   * - tree_t5
     - grouped, builder on the ports' and port roots' nets only; each gated
       net's leaves under ``sg13g2_buf_8`` levels of their own
       (``FLOW_GATED_TREE_LOADS=1000 FLOW_GATED_ROOT_CELL=sg13g2_buf_8``)
     - 691,332 um2
     - 34,722 um2, 1,977 cells
     - 0.880 ns (2.032 ns), 1,065 delay cells
     - 0.095 ns
     - +0.05, +0.00 ns
     - 0.67%

   * - tree_t6
     - as tree_t3, each clock gate first moved to the centre of its
       registers (``FLOW_GATE_MOVES=1``)
     - 691,774 um2
     - 36,876 um2, 1,627 cells
     - 0.441 ns (1.096 ns), 535 delay cells
     - 0.140 ns
     - +0.09, +0.05 ns
     - 0.41%

   * - tree_t7
     - tree_t5's gated roots with tree_t6's gate moves
       (``FLOW_GATE_MOVES=1 FLOW_GATED_TREE_LOADS=1000
       FLOW_GATED_ROOT_CELL=sg13g2_buf_8``)
     - 684,112 um2
     - 28,261 um2, 1,500 cells
     - 0.779 ns (1.438 ns), 578 delay cells
     - 0.144 ns
     - +0.09, +0.05 ns
     - 0.58%

   * - tree_t8
     - as tree_t7, the leaf balance aiming at the 95th percentile of the
       leaves' arrivals (``FLOW_BALANCE_QUANTILE=0.95``)
     - 696,020 um2
     - 40,882 um2, 2,364 cells
     - 0.456 ns (1.438 ns), 1,442 delay cells
     - 0.138 ns
     - +0.07, +0.05 ns
     - 0.46%

   * - tree_t9
     - as tree_t7, with the gated levels ending once the gate drives 8
       buffers or fewer (a change to ``buffer_gated_net`` that was not
       kept)
     - 685,515 um2
     - 27,225 um2, 1,436 cells
     - 1.332 ns (1.997 ns), 526 delay cells
     - 0.117 ns
     - +0.04, +0.04 ns
     - 0.91%

   * - tree_t10
     - gates moved, builder trees on gated nets of more than 8 leaves, a
       single ``sg13g2_buf_8`` root after each other gate
       (``FLOW_GATE_MOVES=1 FLOW_GATED_TREE_LOADS=8
       FLOW_GATED_ROOT_CELL=sg13g2_buf_8``)
     - 684,718 um2
     - 29,836 um2, 1,529 cells
     - 0.454 ns (1.094 ns), 589 delay cells
     - 0.148 ns
     - +0.09, +0.04 ns
     - 0.42%

In tree_t3 to tree_t10 every clock net is within the fanout limit of 8
(1,659 clock nets in tree_t3 and tree_t4, 1,950 in tree_t5, 1,597 in
tree_t6, 1,479 in tree_t7, 2,343 in tree_t8, 1,415 in tree_t9 and 1,503 in
tree_t10, widest fanout 8, from the area report). The mean clock_core
arrival at the slow corner is 2.259 ns against release 1.0's 2.263 ns at the
same stage.

What each trial decided
-----------------------

- tree_t1: without ``-clk_nets`` the builder follows every leaf buffer into
  its net and builds a tree of its own on each leaf of 8 sinks (680 trees of
  3 buffers), so the area grew by 48,881 um2. The port-register nets also got
  ``sg13g2_buf_4`` leaves, since their names carry a number that the first
  pattern missed. Both are fixed in the later trials.
- tree_t2: a gated net with 8 leaves or fewer was left to its clock gate,
  an ``sg13g2_lgcp_1``, which drives its leaves slowly: the leaves' arrivals
  spread from 1.39 to 3.99 ns, and the leaf balance added 1,552 delay cells
  (20,104 um2) and still left 0.690 ns of skew and a setup miss.
- tree_t3: every gated net gets a builder tree, with a strong root buffer
  after its gate. Skew before the leaf balance is 1.222 ns; after 613 delay
  cells it is 0.442 ns, within the 0.6 ns limit, and setup, hold and the
  port-register window are met at this stage. The clock tree is 37,335 um2,
  over the 30,000 um2 bound.
- tree_t4: the builder's sink-cluster cell does not act on these sinks
  (the leaves are taken as macro sinks), and the builder's own levels stay on
  ``sg13g2_buf_16`` chosen by characterisation: the area is unchanged.

- tree_t5: with the builder's per-net trees replaced by ``sg13g2_buf_8``
  levels after each gate, the tree's buffers fell to 22,121 um2, but the
  gated branches arrived up to 3.41 ns against 1.39 ns for the earliest
  leaves. The leaf balance only delays early leaves: it added 1,065 delay
  cells (10,166 um2) and left 0.880 ns of skew, over the 0.6 ns limit. Failed.
  The late branches start at the clock gates, single ``sg13g2_lgcp_1`` cells
  (the kit's only gate size) that placement puts by their enable logic and
  not by their registers.

- tree_t6: with the 66 clock gates moved to the centre of their registers
  before the leaves, the leaf drivers' arrivals before the balance spread
  from 1.53 to 2.61 ns (tree_t3: 1.41 to 2.61 ns), the balance cells fell
  to 2,558 um2 and the setup slack held
  (+0.09 ns), but the builder's levels grew by 2,300 um2: 36,876 um2 in all,
  still over the bound. The enable paths into the moved gates met timing at
  this stage.

- tree_t7: both changes together bring the clock tree under the bound,
  28,261 um2, with slack and the port-register window met at this stage,
  but the leaf drivers' arrivals spread from 1.53 to 2.95 ns before the
  balance, and the balance, which delays only the leaves more than 0.10 ns
  before the upper quartile, leaves 0.779 ns of skew, over the 0.6 ns
  limit. Which leaves are late was not read out; the gated branches, which
  gained a buffer level, are the likely cause. Failed on skew.

- tree_t8: balancing up to the 95th percentile takes the skew to 0.456 ns
  but adds 1,442 delay cells, and the tree grows to 40,882 um2. Failed on
  area. Balancing the early leaves up to the late ones costs more than the
  gated roots saved; the late branches have to come earlier at their
  source.

- tree_t9: giving every gated branch one level between gate and leaves,
  so that a larger gated net's gate drives up to 8 buffers itself, made the
  late leaves later (3.51 ns before the balance against 2.95 in tree_t7)
  and left 1.332 ns of skew. Failed. An ``sg13g2_lgcp_1`` must drive a
  single buffer beside it; the change was taken back, and the code is
  tree_t7's.

- tree_t10: the larger gated nets (more than 8 leaves) keep builder trees,
  as in tree_t6, and each smaller one gets a single ``sg13g2_buf_8`` root
  beside its moved gate, as in tree_t7. The leaf drivers' arrivals spread
  from 1.53 to 2.61 ns before the balance, as in tree_t6, and the tree comes
  to 29,836 um2 with 0.454 ns of skew, 0.148 ns of port-register window,
  setup +0.09 ns and hold +0.04 ns at this stage: the first trial that meets
  the bound and the clock limits together, by 164 um2 on the bound.

Global route of tree_t10
------------------------

``flow/scripts/trial_global_route.tcl`` routed tree_t10's database and
release 1.0's clock-tree database globally with the lane's adjustments, four
threads each, and timed them on the global-route parasitics before any
repair. Neither overflowed (no overflow warning in either log).

.. list-table::
   :header-rows: 1

   * - At global route, before repair
     - Release 1.0
     - tree_t10
   * - Setup, slow corner
     - -1.516 ns
     - -1.208 ns
   * - Hold, fast corner
     - +0.001 ns
     - +0.019 ns
   * - clk_core insertion, skew, port window (slow)
     - 2.552, 0.283, 0.220 ns
     - 2.685, 0.393, 0.172 ns

Release 1.0's route stage repaired its -1.516 ns to a routed lane that
passed sign-off with +0.094 ns (run release_1_0), so tree_t10 goes into the
next full build with 0.31 ns more setup slack at the same point.

Where the area is
-----------------

In tree_t3 the 646 grouped leaves take about 10,700 um2 (609
``sg13g2_buf_4`` and 37 ``sg13g2_buf_16``), the builder's levels above them
about 18,900 um2 in about 595 cells (mostly ``sg13g2_buf_16``, with a root
buffer for each of the 67 nets that it builds), the delay cells of the leaf
balance 5,289 um2 and the clock gates 2,036 um2. tree_t5 took the builder's per-net
roots out but moved the balance cells' area up by about as much. The next
attempt is to place each clock gate at the centre of its registers before
the tree, so that its own buffers stay short, and to drive the builder's
levels above the leaves with smaller cells.

Balance by subtrees (trial lane_s1)
-----------------------------------

Build b12 (commit ea14557) took tree_t10 into a full lane build
on the new outline (growth factor 1.13: a die of 1,292.64 x 861.84 um). At
its tree stage the leaf balance put 645 delay cells in front of early leaves
(277 delay cells and 368 ``sg13g2_buf_4``), and the clock tree came to
29,905 um2, 95 um2 under the bound. Most early leaves sit in subtrees that
are early as a whole, so ``balance_subtrees`` (``flow/scripts/clock_balance.tcl``)
carries each leaf's gap up the tree, and puts one delay cell in front of the
highest tree cell whose whole subtree needs it, less what its ancestors
already got. Trial lane_s1 ran the tree stage on b12's own placement with
three threads (``FLOW_THREADS=3``, lane settings of commit 51594b7); b12's
figures are from its tree stage at eight threads. Both from
``flow/scripts/area_classes.py`` and the stage's clock report:

.. list-table::
   :header-rows: 1

   * - At 4_cts, new lane outline
     - b12, balance by leaves
     - lane_s1, balance by subtrees
   * - Standard cells
     - 654,432 um2
     - 649,056 um2
   * - Clock tree, all
     - 29,905 um2, 1,574 cells
     - 24,529 um2, 1,217 cells
   * - Balance cells (delay cells, sg13g2_buf_4)
     - 645 (delay cells 4,215 um2)
     - 288 (delay cells 1,481 um2)
   * - clk_core insertion, skew (slow)
     - 2.554, 0.354 ns
     - 2.525, 0.316 ns
   * - clk_core port window (slow)
     - 0.111 ns
     - 0.083 ns
   * - Setup, hold
     - +0.04, +0.02 ns
     - +0.06, +0.03 ns
   * - Hold buffers
     - 0.45%
     - 0.45%

The leaves still span 2.111 to 2.394 ns after the last round of lane_s1
(1.387 to 2.424 ns before the first), against a target of 2.231 ns. The
subtree balance became the setting of both levels (``balance_mode subtrees``),
and b12 was stopped during its route to rebuild the lane with it.

State
-----

The lane's setting is tree_t10's with the balance by subtrees:
``clock_leaves grouped``, gates moved to their registers, builder trees on
gated nets of more than 8 leaves, a single ``sg13g2_buf_8`` root after each
other gate, and ``balance_mode subtrees``. The full build with it is recorded
in runs/release_1_1_builds.rst.
