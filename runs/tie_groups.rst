Tie cells in groups (release 1.1, trial at placement)
=====================================================

Release 1.0 held every unused flop reset pin on a tie cell of its own: the
floorplan's ``repair_tie_fanout -separation 5.0`` gives each pin one tie.
On the lane that was 4,907 ties (4,850 ``sg13g2_tiehi`` and 57
``sg13g2_tielo``), 35,613 um2 or 4.8% of its standard-cell area, and on the
top 3,981 ties, 28,893 um2 or 6.1% (``runs/area_classes_release_1_0.txt``).

Change
------

Placement now groups the pins once global placement has put them in their
places (``flow/scripts/ties.tcl``, called from ``flow/place.tcl``). The pins
of each tie cell and output are cut into groups of at most 8, the kit's fanout
limit, by halving along the longer side of their spread until each group also
spans at most 80 um (half perimeter; ``flow/scripts/groups.tcl``). One tie of
each group is kept at the group's centre and drives all of its pins; the
others are removed. A tie that drives a port stays as it is. The stage stops
if a removed tie still drives a pin, if a tie drives two nets, or if a group
spans more than the bound.

Trial on the lane
-----------------

The lane's placement stage was run on release 1.0's floorplan
(``2_floorplan.odb`` of run release_1_0) with four threads, in a folder of its
own, at the working tree of this commit. The first attempt stopped on a tie
that drives a port (such ties are now left alone); the second, without a span
bound, kept 613 ties but one group spanned 517.7 um, a ``sg13g2_tielo`` group
with few pins spread over the die, so the 80 um bound was added.

.. code-block:: text

   ties: 731 kept, 4165 removed, widest group 79.8 um (half perimeter)
   Design area 623540 um^2 53% utilization.
   worst slack max -0.06   worst slack min 0.09

.. list-table::
   :header-rows: 1

   * - After placement
     - Release 1.0 (run release_1_0)
     - Ties grouped (this trial)
   * - Ties
     - 4,907 cells, 35,613 um2
     - 742 cells, 5,385 um2 (731 grouped, 11 on ports)
   * - Standard cells
     - 653,601 um2
     - 623,540 um2
   * - Setup and hold, slow and fast corners, ideal clocks
     - -0.14 ns, +0.09 ns
     - -0.06 ns, +0.09 ns

The area figures are from ``flow/scripts/area_classes.py`` on both
databases. The early sign-off of the placed lane
(``signoff run signoff/hcu_lane.toml --early``) passed lock, constrained,
exceptions and sdc, with placement not applicable (no taps in this kit), and
ended SIGNOFF PARTIAL, as early runs do.

Open
----

- LVS and the antenna check on a routed lane with grouped ties have not been
  run: no full build with this change exists yet. They are part of the next
  full build's sign-off.
- The about 650 ties that the plan estimated came out at 742, since groups
  are also cut at 80 um and the ties on ports stay single.

First full lane build
---------------------

One ``make lane-gds BUILD=... THREADS=8`` from an empty build folder at
commit 1412729, with ``FLOW_CLOCK_LEAVES=grouped`` in the environment and
the lane's configuration then giving tree_t3's tree settings
(``runs/lane_tree_trials.rst``), built the lane with grouped ties through
routing: synthesis to the clock tree in 3 minutes (15:25 to 15:28), the route
stage in 31 minutes. Global routing had no overflow (setup -0.92 ns on its
parasitics before repair, against -1.52 ns in run release_1_0), detailed
routing ended with 0 violations and the antenna check with 0. The routed
database holds 665,845 um2 of standard cells, 742 ties and 37,335 um2 of
clock-tree cells (area report on ``5_route.odb``), against 739,087 um2 for
release 1.0 at the same stage.

The ECO's extraction then stopped: the slow corner's SPEF did not read
(STA-1670, syntax error) at a leaf net named
``u_corrector_g_adder_operands\_0\__operand_clock_leaf09641``. The leaves'
names were made from their clock net's name with brackets mapped to ``_``
but the escapes kept, and an escape before ``_`` is not valid SPEF. The
names now drop escapes too (``plain_name`` in
``flow/scripts/clock_leaves.tcl``). LVS, the antenna check of sign-off and
every figure after routing wait for the next full build.
