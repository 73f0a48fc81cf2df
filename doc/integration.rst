Dinant-HCU integration notes
============================

Dinant-HCU sits between the particle store, its north neighbour, and the
force-pipeline array. It is delivered as one hard macro, ``dinant_hcu``,
that contains four hardened ``hcu_lane`` partitions and 16 SRAM banks. The
chip connects its record, issue, ring, clock, reset and test ports, feeds
its supply straps and clocks it as described here. The ports, stream rules,
ring packets and registers are given in the Dinant-HCU interface, and the
design, its floorplan and its budgets in the Dinant-HCU specification.

These notes are for release 1.1, commit 211d178. Its release run,
release_1_1b, was one ``make signoff SIGNOFF_RUN=release_1_1b THREADS=8``
in a fresh clone of that commit with an empty build folder. It built the
lane and the top to GDS and gave SIGNOFF PASS hcu_lane (29 checks passed)
and SIGNOFF PASS dinant_hcu (31 checks passed) at the release bars
(``signoff run --release`` at each level), with every release 1.1 goal
met. The flat timing across both levels and the project's own checks in
that run pass. The top is built on that lane, with its logic placed by data
flow in three regions and a hand-placed ``clk_ring`` trunk. The release
bars leave the kit's extra DRC decks out at levels of over 10,000 cells.
They run on each level's release GDS in runs of their own, the lane's with
``--only drc`` and the top's by ``make drc-extra``, and pass on both, each
GDS's checksum the same before and after (on the top in a second run, made
alone, after the first ran out of memory). For their results, see the
Dinant-HCU README, Release 1.1.

An earlier release run of release 1.1, release_1_1 at commit 84f313b, is
not a release. Its lane clocked the ring's output registers 0.33 ns after
the ring's mean arrival, and the flat ``clk_ring`` arrival spread
at the lanes' port registers was 0.3948 ns against the limit of 0.3 ns.
The flow since takes the ring's port root out of the lane's tree, and run
release_1_1b gives 0.1099 ns (runs/release_1_1_first_run.rst). A chip
should use none of that run's views or figures.

Release 1.1 has the RTL of release 1.0, frozen at commit c29eda7, and the
same ports, stream rules, ring, resets, scan chains and port budgets. Its
flow builds smaller clock trees and uses fewer tie cells, so the lane and
the top are smaller (Dinant-HCU specification, Release 1.1). The outline,
pins, lane origins, banks, supply straps, clock arrivals, published
latency, IR drop and checked figures below are therefore release 1.1's.
Release 1.0, commit 36aa8c0 (run release_1_0), stays available. A chip
that integrates it takes the figures in Release 1.0 figures, at the end of
these notes, in place of those that they list. Every figure is given with
the run that made it, in a Run column or in the text.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Run
   * - die of ``dinant_hcu``
     - 5,491.20 x 2,745.60 um (15,076,639 um2), origin at the lower left
       corner
     - release_1_1b
   * - core
     - 5,471.04 x 2,721.60 um (14,889,982 um2), 720 rows, from
       (10.08, 11.34) um
     - release_1_1b
   * - lanes, all R0
     - 1,292.64 x 861.84 um each (1,114,049 um2), lower left corners at
       x = 99.36, 1,432.32, 2,765.28 and 4,098.24 um, y = 1,852.20 um
     - release_1_1b
   * - banks
     - two rows of eight, 236.8 x 336.46 um each, from x = 1,587.78 to
       3,904.42 um with 60.32 um gaps, upper row at y = 1,137.74 to
       1,474.20 um (R0), lower row at y = 650.08 to 986.54 um (MX)
     - release_1_1b

The die follows the lane's width (Dinant-HCU specification, Top outline),
so a change of the lane outline moves every figure above except the bank
size. The lanes and the upper bank row are 378.00 um apart, and this band
holds most of the queue logic. The walk and the write buffer sit in the
151.20 um bank channel between the rows, and the top's ring node sits
under lane 0 (Dinant-HCU specification, Top placement regions).

The pins below are placed as in the delivered LEF abstract and the final
DEF of run release_1_1b.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
     - Placement
   * - north
     - ``rec_in{n}_*`` and ``rec_out{n}_*`` of lanes 0 to 3
     - Metal4
     - straight above the lane's own pins, by data column. For column j the
       order is ``rec_in{n}_data[j]``, ``rec_out{n}_data[j]``,
       ``rec_in{n}_data[j+64]`` and ``rec_out{n}_data[j+64]``, with columns 0
       to 31 on the west half of each lane, 32 to 63 on the east half and
       the handshakes and headers between them (Dinant-HCU specification,
       Lane pins and grid)
   * - north
     - ``issue_valid``, ``issue_ready``, ``issue_data[15:0]``
     - Metal4
     - 1.92 um step, centred on the die centre (x = 2,745.60 um), from
       ``issue_valid`` at x = 2,729.28 um to ``issue_data[15]`` at
       x = 2,761.92 um
   * - west
     - ``clk_core``, ``clk_ring``, ``rst_core_n``, ``rst_ring_n``,
       ``test_mode``, ``scan_en``, ``scan_in[14:0]``, ``scan_out[14:0]``,
       ``ring_in_*``, ``ring_out_*``, in that order from the north
     - Metal3
     - 4.2 um step, from ``clk_core`` at y = 1,822.38 um down to
       ``ring_out_data[15]`` at y = 1,524.18 um
   * - south, east
     - none
     -
     -

Every signal pin is 0.24 by 1.0 um. Inside the unit, signals route on Metal2
to Metal5, and the grid uses Metal5 over the banks and TopMetal1 and
TopMetal2 over the whole die, so the chip has no routing layer left over
the unit.

Power hook-up
-------------

The unit has one supply pair, ``VDD`` and ``VSS``. Its supply pins are the
2.2 um TopMetal1 (vertical) and TopMetal2 (horizontal) straps that cover
the core, with a strap of each net every 50.4 um. On both layers the first
``VSS`` strap is 12.6 um inside the core edge, at x = 22.68 um for
TopMetal1 and y = 23.94 um for TopMetal2, and each ``VDD`` strap lies
25.2 um beyond its ``VSS`` strap. In release 1.1 each net has 54
TopMetal2 straps, up to y = 2,720.34 um for ``VDD``, and the TopMetal1
straps end at x = 5,440.68 um for ``VDD`` and x = 5,465.88 um for ``VSS``
(delivered LEF abstract). The chip's grid joins them on TopMetal2, the top
supply layer of the unit's limits.

Inside the unit, TopMetal1 crosses every lane's Metal5 straps, which are the
lane's supply pins, and drops to the Metal1 rails of the top's own rows.
The banks get 2.0 um Metal5 straps on a 10.08 um pitch that cross their
Metal4 supply pins and join TopMetal1.

The static IR limit of 3% per rail is split into 1.5% for the top, from the
unit's straps to the lanes' Metal5 straps, and 1.5% inside each lane,
because the two drops add. The chip's own drop to the unit's straps is
outside these figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Value
     - Run
   * - lane static drop, func workload
     - 1.5%
     - 0.1187% on ``VDD`` (1.42 mV), 0.1006% on ``VSS`` (1.21 mV)
     - release_1_1b
   * - lane power, func workload, typical corner
     -
     - 26.16 mW
     - release_1_1b
   * - top static drop, lanes as blocks
     - 1.5%
     - 0.0586% on ``VDD`` (0.703 mV), 0.0589% on ``VSS`` (0.707 mV)
     - release_1_1b
   * - unit power, func workload, typical corner
     -
     - 120.41 mW with the four lanes, of which 15.78 mW in the top's own
       instances
     - release_1_1b

Clocks
------

Both clocks enter on the west edge, and the unit owns both trees from the
port to every flop and SRAM clock pin. Each clock runs as a hand-placed
trunk of ``sg13g2_buf_16`` buffers along the lane row, ``clk_core`` to a tap
at the die centre and ``clk_ring`` to a tap midway between the ring clock
pins of lanes 1 and 2. From each tap, equal branches reach the clock pins of
the four lanes. Below the ``clk_core`` tap, one more buffer feeds four
branches of the top: the registers in the band, the registers in the bank
channel, the 16 banks and the top's port registers. Below the ``clk_ring``
tap, one more branch feeds the top ring node's registers. Each branch of the
top is delayed until its mean arrival meets that of the lane registers on
its clock, which is the mean lane pin arrival plus the lane's published
latency. The post-route ECO balances the lane pins and the branches again on
the extracted parasitics. In release 1.1 the lane's tree and the top's trees
below the branch buffers are built from grouped leaves and balanced by
subtrees. The Dinant-HCU specification, Clocking, gives the structure and
the budgets.

Every port budget of the unit counts from the mean clock arrival at its
registers, not from the clock port. The chip must therefore clock the
particle store's and the force pipelines' registers on these streams as late
as the unit's registers, at the arrival on the unit's clock port plus the
latency below. Either the chip's tree to the neighbours carries that
latency, or the unit's clock port is fed earlier by the same amount. If the
neighbours are clocked earlier or later, the difference comes straight out
of the port budgets below, at setup on one side and at hold on the other.
The same holds for ``clk_ring`` and the ring ports.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow corner
     - Fast corner
     - Run
   * - ``clk_core`` latency to add at the chip, mean arrival at the top's
       registers
     - 3.691 ns
     - 1.630 ns
     - release_1_1b
   * - ``clk_core``, arrival at the top's port registers
     - 3.859 to 3.884 ns
     - 1.666 to 1.674 ns
     - release_1_1b
   * - ``clk_core``, arrival at the lanes' port registers, flat
     - 3.4960 to 3.6994 ns
     - 1.5532 to 1.6299 ns
     - release_1_1b
   * - ``clk_core``, largest insertion delay, flat (limit 5.1 ns)
     - 4.1430 ns
     - 1.8119 ns
     - release_1_1b
   * - ``clk_core``, skew across both levels, flat (limit 0.6 ns)
     - 0.4761 ns
     - 0.2123 ns
     - release_1_1b
   * - ``clk_ring`` latency to add at the chip, mean arrival at the top's
       registers
     - 2.452 ns
     - 1.086 ns
     - release_1_1b
   * - ``clk_ring``, largest insertion delay, flat
     - 2.8157 ns
     - 1.2233 ns
     - release_1_1b
   * - ``clk_ring``, skew across both levels, flat (limit 0.6 ns)
     - 0.2582 ns
     - 0.0949 ns
     - release_1_1b
   * - published lane latency, taken by the top's trees
     - 1.680 ns on ``clk_core``, 0.686 ns on ``clk_ring``
     -
     - release_1_1b
   * - lane mean arrival, lane sign-off
     - 1.9892 ns
     - 0.8190 ns
     - release_1_1b
   * - lane ``clk_core`` skew, lane sign-off (lane's share 0.35 ns)
     - 0.337 ns
     -
     - release_1_1b
   * - lane port skew, lane sign-off, farthest port register from the mean
     - 0.120 ns on ``clk_core`` (limit 0.3 ns), 0.046 ns on ``clk_ring``
       (limit 0.8 ns)
     - 0.041 ns, 0.018 ns
     - release_1_1b

The published lane latencies are written with the lane's timing views from
its routed database, without the SDC's driving cell on the lane's clock
pins, which the trunks drive in the top. The lane's sign-off figure includes
that driver. The mean arrivals at the top's registers and port registers
are from the flow's final report, and the flat figures from ``make
flat-timing`` on both final levels, each timed with its own slow and fast
extraction at sign-off's capacitance scale. The flat figures are the same
in the func and shift modes, because the shift mode uses the same trees at
25 MHz.

The lane's ``clk_core`` skew, 0.337 ns, is inside the 0.35 ns share of
the 0.6 ns limit that was derived for release 1.0's tree (Dinant-HCU
specification, Top trunk and branches), and flat timing gives 0.4761 ns
across both levels. The lane's skew depends on the route of its clock-gate
nets. In run release_1_1 one record-buffer word's gate net took a detour,
and the same tree gave 0.495 ns (Dinant-HCU specification, Lane tree).
Sign-off's single port-skew figure for the lane, 0.120 ns, is that of
``clk_core``. On ``clk_ring`` the ring's port registers sit within
0.05 ns of the ring's mean arrival. The top's ``clk_core`` port registers
sit 0.17 to 0.19 ns after the mean arrival at its registers, within the
top's port-skew limit of 0.5 ns in sign-off (0.193 ns).

On the routed top of run release_1_1b, the ECO's first round brought the
four lane pins from 0.124 to 0.026 ns apart on ``clk_core`` and from 0.076
to 0.048 ns apart on ``clk_ring``. The lane registers were then at 3.678 ns
on ``clk_core``. Only the banks' branch was early by more than 0.1 ns, at
3.401 ns, and its delay cells brought it to 3.680 ns. The ECO left the
other branches as they were: the band's registers at 3.614 ns, the
channel's at 3.831 ns, the port registers at 3.874 ns, and the top ring
node at 2.446 ns against 2.525 ns for the lanes' ring registers. The
second round, on the routed result of the first, brought the ``clk_core``
pins from 0.081 to 0.017 ns apart, found the ``clk_ring`` pins 0.034 ns
apart and kept them, and brought the banks from 3.708 to 3.592 ns against
3.593 ns. These figures are at the slow corner in the ECO's own sessions.

Port timing by mode
-------------------

The budgets are delays outside the unit, from the mean arrival above. Each
port's budget is also listed in the Dinant-HCU interface, Ports, and the
lane's own budgets in the Dinant-HCU specification, Partition budgets.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - func (10 ns on ``clk_core``)
     - shift (40 ns on both clocks)
   * - ``rec_in{n}_*``, ``rec_out{n}_*``
     - ``clk_core``
     - 4.5 ns input and output delay
     - 18 ns
   * - ``issue_valid``, ``issue_ready``, ``issue_data[15:0]``
     - ``clk_core``
     - 5.0 ns
     - 18 ns
   * - ``ring_in_*``, ``ring_out_*``
     - ``clk_ring``
     - 18 ns
     - 18 ns
   * - ``scan_in`` and ``scan_out`` bits 0, 1, 3, 4, 6, 7, 9, 10, 12 and 13,
       ``scan_en``, ``test_mode``
     - ``clk_core``
     - 4.5 ns (45%), with ``scan_en`` and ``test_mode`` held at 0
     - 18 ns, with ``scan_en`` and ``test_mode`` held at 1
   * - ``scan_in`` and ``scan_out`` bits 2, 5, 8, 11 and 14
     - ``clk_ring``
     - 18 ns (45%)
     - 18 ns
   * - ``rst_core_n``, ``rst_ring_n``
     - own clock
     - asynchronous, 10 ns to the synchronizers, no hold check
     - 18 ns

Minimum delays are 0 ns in both modes. The budgets assume an
``sg13g2_buf_2`` driving each input and 20 fF on each output. ``clk_ring``
is asynchronous to ``clk_core`` and needs no relation to it.

Resets
------

Both resets are active low, asserted asynchronously and released through
two-stage synchronizers of their own clock inside each level, so the chip
needs only to hold each one low for a few cycles of its own clock while
that clock runs. The top passes its reset ports straight to the lanes. No
port accepts a transfer while the logic behind it is in reset, as the
interface states.

At power-up, release and program the unit in this order. It is the order
of every run of the top bench.

1. Hold both resets low with both clocks running, then release
   ``rst_ring_n``.
2. Write the lane settings over the ring with ``all`` writes of ``hop`` 1,
   and commit them, while ``rst_core_n`` is still low. The core takes the
   ring side's registers when it leaves reset, committed or not.
3. Release ``rst_core_n``. Each lane fetches its settings and only then
   raises ``rec_in_ready``.
4. Fill the queue. Write ``FILL_COUNT`` and ``FILL_LEVEL``, write
   ``CONTROL`` with ``FILL`` set and ``RUN`` clear, and write ``COMMIT`` to
   the top node. Poll the ``POPULATION`` register of ``FILL_LEVEL`` until it
   reaches ``FILL_COUNT`` and ``BLOCK_TIME`` bit 17 (fill pending or
   running) is low. Bit 17 alone is not enough, because it rises only once
   the commit has crossed. The fill takes about one ``clk_core`` cycle a
   particle.
5. Write ``CONTROL`` with ``RUN`` set and commit it. The first block step
   starts at T = 0 and its indices appear on the issue stream.

A reset of ``clk_core`` alone empties the queue and every lane. Every index
that was issued and not yet returned is lost, and the records in flight are
dropped. The particle store must discard its outstanding indices and the
records it holds for them, and the host must fill the queue again (clear
``RUN``, fill, set ``RUN``), because no step starts after a core reset until
a fill has completed. The ring side keeps its registers, and the lanes use
them at once after the reset.

A reset of ``clk_ring`` alone returns the ring registers to their defaults
and loses a packet in flight, but the core keeps its settings and its
traffic. The host should write and commit its settings again before the
next change it makes.

Never reset the particle store or the force pipelines alone during a block
step. A record that never reaches a lane is never inserted again, so the
step cannot end and the queue stops issuing. A lane also drops a beat 0 that
arrives while it expects a later beat, so a sender that restarts in the
middle of a record loses the following record as well. Reset the senders
together with the unit's ``clk_core``, or only between steps with the queue
stopped.

Ring and configuration
----------------------

The top node is hop 0 and lanes 0 to 3 are hops 1 to 4. A packet is a
command word with ``ring_in_first`` high and two data words, on consecutive
``clk_ring`` cycles, and each node adds one cycle. A read answer comes back
on ``ring_out`` in the same packet, five cycles after it entered.

Lane settings (``ETA``, the level limits, the scales and ``STEP_EXP``) should
be written with the ``all`` bit and a ``hop`` of 1, so every lane gets the
same value in one pass and the top node passes them, and committed with one
such write to ``COMMIT``. Ring writes change
only the ring-side registers. The commit sends the whole set to the core,
and each lane applies it at the next change of ``block_time``, so every
particle of a block step is corrected with one set. A commit sends the
ring-side registers as they stand when its transfer starts, so every write
should be made before the commit that is to carry it. The top's
``CONTROL``, ``FILL_COUNT`` and ``FILL_LEVEL`` take effect at their commit,
and a commit with ``FILL`` set starts one fill, which files with the values
of the latest commit when it runs.

The host cannot read back which set a lane is using. Ring reads return the
ring-side registers, and counters come from snapshots. At the rated clocks a
commit reaches the core within 10 ``clk_ring`` cycles of its last word, and
a counter read returns a snapshot at most 10 ``clk_ring`` cycles old. To
know that new settings are in use, wait for the commit to cross and then for
``BLOCK_TIME`` to change.

Scan
----

The unit has 15 scan chains, three for the top and three for each lane, and
no chain mixes clocks. In each group of three the first two chains are on
``clk_core`` and the third on ``clk_ring``.

.. list-table::
   :header-rows: 1

   * - Chains
     - Ports
     - Lengths
     - Run
   * - top
     - ``scan_in[2:0]``, ``scan_out[2:0]``
     - 1,650, 1,650 and 488 flops
     - release_1_1b
   * - lane n, n = 0 to 3
     - ``scan_in[3n+5:3n+3]``, ``scan_out[3n+5:3n+3]``
     - 2,361, 2,361 and 315 flops
     - release_1_1b

A full load of the longest chain takes 2,361 shift cycles, 94.4 us at
25 MHz. In the shift mode ``scan_en`` and ``test_mode`` are held at 1.
``test_mode`` holds every internal reset released, opens every clock gate
and disables the banks. The banks' own BIST ports are tied off inside the
unit and are not reachable from the chip. The chain order is set by
placement and changes with every build.

Hand-off views
--------------

``make handoff`` gathers the views below into ``build/handoff`` from the
final databases of both levels, with a manifest that lists every file and
what made it. In run release_1_1b it gave 29 files and 29 logs, with the
SDC of each corner and each check of the hand-off passing. The last
manifest of the run names commit 211d178 and two changed files in the
tree, the partition budgets that ``make budgets`` had just written from the
run's own reports. ``make handoff-fails`` shows each check failing on its
bad input (run top_regions). The worst hold slacks that the fast files give
are those of the levels' fast sign-off: +0.0533 ns on ``clk_core`` in the
lane and +0.0428 ns at the top (+0.053296 ns and +0.042847 ns in
sign-off), timed with the lane's fast model.

.. list-table::
   :header-rows: 1

   * - View
     - Level
     - State
     - Run
   * - GDS
     - lane
     - built by ``make lane-gds`` from the signed-off lane. LVS matches, 8
       of 8 items, and the main DRC decks pass, 3 of 3 items, at the
       release bars. The kit's extra decks pass on this GDS in a run of
       their own (``--only drc``, 862 rules, no violation, 863 s).
     - release_1_1b
   * - GDS
     - top
     - built by ``make top-gds``, with the layouts of the banks and of the
       lane. LVS matches, 11 of 11 items, and the main DRC decks pass, 3 of
       3 items, at the release bars. The kit's extra decks pass on this
       GDS in a run of their own (``make drc-extra``, 862 rules, no
       violation, 9,951 s).
     - release_1_1b
   * - LEF abstract
     - lane
     - built from the signed-off lane
     - release_1_1b
   * - LEF abstract
     - top
     - written by ``make handoff`` from the final database
     - release_1_1b
   * - Liberty, slow (1.08 V, 125 C), fast (1.32 V, -40 C) and typical
       (1.2 V, 25 C)
     - lane
     - built from the signed-off lane's routed database
     - release_1_1b
   * - Liberty, the same corners
     - top
     - written by ``make handoff`` with the lane's delivered models, one
       session a corner
     - release_1_1b
   * - netlist
     - lane
     - final netlist of the signed-off lane
     - release_1_1b
   * - netlist
     - top
     - final netlist, with the lanes as instances of ``hcu_lane``, and the flat
       netlist that ``make handoff`` writes and links in OpenSTA
     - release_1_1b
   * - SPEF
     - lane
     - one at nominal RC and one for each of the slow and fast corners,
       with sign-off's capacitance scale
     - release_1_1b
   * - SPEF
     - top
     - one at nominal RC and one for each of the slow and fast corners,
       with sign-off's capacitance scale, which ``make flat-timing``
       checked
     - release_1_1b
   * - SDC, func and shift modes, slow and fast corners
     - lane and top
     - one standalone file for each level, mode and corner
       (``LEVEL_MODE_CORNER.sdc``), written by ``make handoff`` from the
       final database in a session that loads only that corner's views and
       SPEF, with the mean clock arrivals at that corner as figures. Each is
       read back in a fresh OpenSTA session at its corner, where it must read
       without a message, constrain every port and give the writing
       session's slacks. Time setup with the slow file and hold with the
       fast one: the mean arrivals differ by corner (``clk_core`` at the top
       3.8755 ns late at the slow corner, 1.7119 ns at the fast one), so one
       file cannot serve both. The committed SDCs in ``constraints/`` count
       from the mean arrival at every corner but need the sign-off command's
       helper.
     - release_1_1b
   * - published lane clock latency
     - lane
     - ``hcu_lane_latency.txt`` beside the lane's views, 1.680 ns on
       ``clk_core`` and 0.686 ns on ``clk_ring``, from the routed database
     - release_1_1b
   * - partition budgets
     - lane
     - ``doc/partition_budgets.csv``, the table of the Dinant-HCU
       specification, Partition budgets, generated by ``make budgets`` from
       the reports of the sign-off runs and flat timing, after the boundary
       check of every lane port against the routed top's wiring. The copy
       in the repository comes from run signoff_0a324c2 (build b21, ``make
       signoff`` from a clean checkout), with the lane budgets that close
       across the top's wiring, as did runs signoff_b7152a1 (build b20) and
       lane_budgets (build b19) before it; release 1.1's hand-off copy came
       from run release_1_1b, with the earlier budgets.
     - signoff_0a324c2
   * - run records
     - both
     - ``runs/``
     -

What was checked
----------------

Each level is judged by one whole run of the sign-off command on its
routed database. In run release_1_1b both levels pass at the release bars
(``signoff run --release``, inside ``make signoff`` at commit 211d178).
At these bars the DRC of a level of over 10,000 cells runs the kit's main
decks only (590 rules). The extra decks run on each level's release GDS in
a run of their own, the lane's in a sign-off run with ``--only drc`` and the
top's by ``make drc-extra``; both pass with no violation (the Dinant-HCU
README, Release 1.1).

The flow's final report on the top of run release_1_1b, with sign-off's
capacitance scale, gives a worst ``clk_core`` slack of +0.47 ns for setup
at the slow corner and +0.04 ns for hold at the fast corner. Before the
post-route ECO the extracted setup slack was -1.372 ns, with 72 electrical
violations. The ECO's two rounds left 34 pins in the flow's final report
over the kit's fanout limit of 8 (up to 13 loads). The ECO holds a net
out of repair when it is over the limit only by its antenna diodes (35
nets in the first round and 37 in the second). Sign-off counts a net's
fanout without its diodes, and its electrical check passes, 19 of 19
items. The earlier top of run
top_signoff, with release 1.0's die and pins but its queue logic in one
cluster at the west edge, missed setup by 0.2493 ns on the walk to
write-buffer paths in sign-off, which led to the placement regions of run
top_regions.

.. list-table::
   :header-rows: 1

   * - Level
     - Checks that pass
     - Checks that fail or did not finish
     - Run
   * - ``hcu_lane``
     - lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl,
       structure, crossings, placement, grid, routing, antenna, power, ir,
       drc, lvs, corners, parasitics, slack, clocks, electrical, sdc,
       constrained, exceptions, goals, record (29). SIGNOFF PASS hcu_lane:
       setup +0.036198 ns, hold +0.053296 ns, 0 electrical violations, 0
       violations on the main DRC decks, LVS match (8 of 8 items), the
       release 1.1 goals (6 of 6 items), and the figures within the
       tolerance of the committed record (17 of 17 items). The clocks check
       passes 16 of 16 items, with the port skews and skew given in Clocks.
     - none. Not applicable: frozen, macros, rebuilt, levels, faults.
     - release_1_1b
   * - ``dinant_hcu``
     - lock, design, size, structure, equiv, crossings, placement, rtl,
       bench, coverage, antenna, grid, gatesim, parasitics, electrical,
       slack, corners, macros, power, clocks, constrained, exceptions,
       routing, sdc, ir, mutants, lvs, drc, levels, goals, record (31).
       SIGNOFF PASS dinant_hcu: setup +0.468139 ns, hold +0.042847 ns, slack
       36 of 36 items, electrical 19 of 19, IR drop 0.0586% on ``VDD`` and
       0.0589% on ``VSS``, mutants 30 of 30 and 20 of 20, LVS match (11 of
       11 items) and 0 violations on the main DRC decks, both with the lanes
       and banks as black boxes, the release 1.1 goals (4 of 4 items), and
       the figures within the tolerance of the committed record (21 of 21
       items).
     - none. Not applicable: frozen, rebuilt, faults.
     - release_1_1b

The project's own checks cover what the sign-off command does not measure.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Run
   * - flat timing, both final levels (``make flat-timing``)
     - passes (FLAT TIMING PASS). Setup +0.0362 ns at the slow corner in
       func and hold +0.0428 ns at the fast corner. At the slow corner
       ``clk_core`` has an insertion delay of 4.1430 ns (limit 5.1 ns),
       skew 0.4761 ns (0.6 ns), lane pins 0.0193 ns apart (0.08 ns) and a
       port-register spread of 0.2034 ns (0.3 ns). The same figures for
       ``clk_ring`` are 2.8157, 0.2582, 0.0336 and 0.1099 ns. At the fast
       corner they are 1.8119, 0.2123, 0.0067 and 0.0767 ns on
       ``clk_core`` and 1.2233, 0.0949, 0.0171 and 0.0486 ns on
       ``clk_ring``. The spreads are taken over the port registers that
       the Dinant-HCU specification, Lane, defines, 413 a lane. Each level
       is timed with its own slow and fast extraction.
     - release_1_1b
   * - hold buffers (``make hold-share``)
     - passes, 0.68% of standard-cell area flat (limit 10%). The top's own
       share in the flow's final report is 1.07% (4,549 of 423,681 um2 of
       standard cells).
     - release_1_1b
   * - hold buffers in the lane (``make hold-share-lane``)
     - passes, 0.65% of standard-cell area (limit 10%), 268 delay cells
       with 4,217 of 652,110 um2 of standard cells. The flow's final report
       counts only the 180 cells named hold and gives 0.45% (2,939 um2).
     - release_1_1b
   * - scan shift through every chain (``make scan-shift-lane``)
     - the three chains of the signed-off lane shift their traced length
     - release_1_1b
   * - scan shift through every chain (``make scan-shift-flat``)
     - the 15 chains of the unit shift their traced length
     - release_1_1b
   * - lane utilization (``make lane-utilization``)
     - passes, 61.2% of the core against 62% within 2 points, as in the
       flow's final report
     - release_1_1b
   * - channels between lanes (``make lane-channels``)
     - 40.32 um against 50 um (LANE CHANNELS PASS)
     - release_1_1b
   * - four-state reset check in Icarus (``make four-state``)
     - no control output unknown after reset, at both levels (5 control
       outputs of the lane and 11 of the top, 400 ``clk_core`` cycles after
       release)
     - release_1_1b
   * - Murphi models of the queue (``make model``)
     - no error, every cover hit
     - no run record, see the Dinant-HCU specification, Verification

Not checked in run release_1_1b: the kit's density rules, which apply after
metal fill, at either level, and a scan capture mode, since only the func
and shift modes are constrained. The GDS of both levels carries no metal
fill, so metal fill and the density rules are left to the chip.

Release 1.2: spare cells and the ECO
------------------------------------

Release 1.2 is in progress, with no release run yet. Its base passes
sign-off at both levels in build b21; its ECO lane is not built, since the
ECO stage stops in its route on that lane, so its ECO levels are not
signed off and ``make signoff`` fails on them (Dinant-HCU README, Release
1.2). It will have two configurations of the same top. The base carries spare
islands at both levels and is otherwise release 1.1's design: the same
ports, stream rules, outlines, pins and budgets. The ECO changes the
lane's record input so that a beat 0 starts a new record (Dinant-HCU
interface, record in, as patched by the ECO, and the specification,
Release 1.2), and it is made in the lane's metal alone:

* The ECO is to change the masks of Metal1, Via1, Metal2, Via2 and Metal3
  in the lanes alone. Every base layer, and Via3, Metal4, Via4 and Metal5, is the
  base's. No base cell is added, moved, resized or removed; the change uses
  spare cells of the islands nearest the port stage of each lane.
* The top's database, netlist, placement and routing are the base top's,
  unchanged on every layer. Only the top's GDS differs, since it holds the
  ECO lanes.
* The ECO lane's pins and published clock latency must equal the base
  lane's, which the ECO stage and sign-off's frozen check are to show, so
  that the chip's view of ``dinant_hcu`` changes only in the lane paths of
  its timing models.

The islands hold small gates and, in every second island, one scan flop
with its clock tied low. Those flops are on no scan chain and are the only
unclocked registers of the design: 27 in each lane and 18 at the top
(specification, Spare cells).

Release 1.0 figures
-------------------

Release 1.0, commit 36aa8c0, has the RTL, ports, stream rules, ring,
resets, scan chains and port budgets of release 1.1. Its release run,
release_1_0, built both levels from a clean checkout of commit cd107db and
signed them off with ``make signoff`` at commit 36aa8c0, whose flow is the
same. Both levels pass sign-off at the release bars, and the flat timing
and the project's own checks pass. A chip that integrates release 1.0
takes the figures below in place of those of release 1.1. Every figure of
these notes that is not listed holds for both releases. The figures are
from run release_1_0.

.. list-table::
   :header-rows: 1

   * - Section and figure
     - Release 1.0
   * - Outline and pins, die of ``dinant_hcu``
     - 5,763.36 x 2,881.68 um (16,608,159 um2)
   * - Outline and pins, core
     - 5,743.20 x 2,857.68 um (16,412,228 um2), 756 rows, from
       (10.08, 11.34) um
   * - Outline and pins, lanes, all R0
     - 1,360.80 x 907.20 um each (1,234,518 um2), lower left corners at
       x = 99.36, 1,500.48, 2,901.60 and 4,302.72 um, y = 1,942.92 um
   * - Outline and pins, banks
     - from x = 1,723.62 to 4,040.26 um, upper row at y = 1,228.46 to
       1,564.92 um (R0), lower row at y = 740.80 to 1,077.26 um (MX)
   * - Outline and pins, issue pins
     - centred on the die centre, x = 2,881.68 um
   * - Outline and pins, west pins
     - from ``clk_core`` at y = 1,913.10 um down to y = 1,614.90 um
   * - Power hook-up, unit straps
     - the same widths, pitch and offsets from release 1.0's core edge; the
       number of straps and their end positions follow release 1.0's
       outline, as its delivered LEF abstract gives them
   * - Power hook-up, lane static drop
     - 0.0997% on ``VDD`` (1.196 mV), 0.0926% on ``VSS`` (1.11 mV)
   * - Power hook-up, lane power
     - 31.56 mW
   * - Power hook-up, top static drop
     - 0.0744% on ``VDD`` (0.893 mV), 0.0673% on ``VSS`` (0.808 mV)
   * - Power hook-up, unit power
     - 145.92 mW with the four lanes, of which 19.68 mW in the top's own
       instances
   * - Clocks, ``clk_core`` latency to add at the chip, slow and fast
     - 3.710 ns, 1.619 ns
   * - Clocks, ``clk_core`` at the top's port registers, slow and fast
     - 3.596 to 3.644 ns, 1.538 to 1.553 ns
   * - Clocks, ``clk_core`` at the lanes' port registers, flat, slow and
       fast
     - 3.6472 to 3.9120 ns, 1.6008 to 1.6999 ns
   * - Clocks, ``clk_core`` largest insertion delay and skew, flat, slow
       and fast
     - 4.1352 and 0.3446 ns, 1.8032 and 0.1798 ns
   * - Clocks, ``clk_ring`` latency to add at the chip, slow and fast
     - 2.409 ns, 1.075 ns
   * - Clocks, ``clk_ring`` largest insertion delay and skew, flat, slow
       and fast
     - 2.6584 and 0.1508 ns, 1.1601 and 0.0489 ns
   * - Clocks, published lane latency
     - 1.693 ns on ``clk_core``, 0.660 ns on ``clk_ring``
   * - Clocks, lane mean arrival, lane sign-off, slow and fast
     - 2.1237 ns, 0.8995 ns
   * - Clocks, lane ``clk_core`` skew and port skews, lane sign-off, slow
     - skew 0.257 ns, port skew 0.165 ns on ``clk_core`` and 0.020 ns on
       ``clk_ring``
   * - Clocks, post-route ECO on the top, first round
     - lane pins from 0.109 to 0.020 ns apart on ``clk_core`` and from
       0.062 to 0.057 ns on ``clk_ring``. Each branch of the top within
       0.072 ns of its lane registers (3.692 ns on ``clk_core``, 2.454 ns on
       ``clk_ring``)
   * - Clocks, post-route ECO on the top, second round
     - ``clk_core`` pins found 0.018 ns apart and kept, ``clk_ring`` pins
       from 0.081 to 0.061 ns. Each branch within 0.075 ns of its lane
       registers (3.675 ns and 2.396 ns)
   * - Hand-off views, manifest
     - 29 files and 29 logs, the same 29 files at cd107db. The last
       manifest names commit 36aa8c0 and the same two changed files.
   * - Hand-off views, worst hold slack of the fast files
     - +0.0548 ns in the lane, +0.0518 ns at the top (+0.054768 ns and
       +0.051802 ns in sign-off)
   * - Hand-off views, ``clk_core`` at the top in the SDC files
     - 3.8959 ns late at the slow corner, 1.6999 ns at the fast one
   * - Hand-off views and What was checked, extra DRC decks
     - pass with 0 violations on the GDS of both levels, the lane's in a
       sign-off run of its own (``--only drc``, 1,020 s), the top's by
       ``make drc-extra`` (12,626 s)
   * - What was checked, top flow final report
     - setup +0.45 ns, hold +0.05 ns. Before the ECO -1.441 ns with 71
       electrical violations. 19 pins left over the fanout limit (up to 14
       loads), 20 nets held out of repair in the first round.
   * - What was checked, ``hcu_lane`` sign-off
     - setup +0.094429 ns, hold +0.054768 ns, record 17 of 17 items
   * - What was checked, ``dinant_hcu`` sign-off
     - setup +0.45822 ns, hold +0.051802 ns, IR drop 0.0744% on ``VDD``
       and 0.0673% on ``VSS``, record 19 of 19 items
   * - What was checked, flat timing
     - setup +0.1278 ns, hold +0.0518 ns. ``clk_core`` insertion, skew,
       lane pins and port-register spread 4.1352, 0.3446, 0.0185 and 0.2648
       ns at the slow corner and 1.8032, 0.1798, 0.0134 and 0.0991 ns at the
       fast one. ``clk_ring`` 2.6584, 0.1508, 0.0621 and 0.1217 ns, and
       1.1601, 0.0489, 0.0157 and 0.0299 ns.
   * - What was checked, hold buffers
     - 0.59% flat. The top's own share in the flow's final report 0.45%
       (2,165 of 476,839 um2).
   * - What was checked, hold buffers in the lane
     - 0.52%, as in the flow's final report (3,854 of 739,147 um2)
   * - What was checked, lane utilization
     - 62.4% of the core
