Dinant-HCU integration notes
============================

Dinant-HCU sits between the particle store, its north neighbour, and the
force-pipeline array. It is delivered as one hard macro, ``dinant_hcu``,
that contains four hardened ``hcu_lane`` partitions and 16 SRAM banks. The
chip connects its record, issue, ring, clock, reset and test ports, feeds its
supply straps and clocks it as described here. The ports, stream rules, ring
packets and registers are given in the Dinant-HCU interface, and the design
and its budgets in the Dinant-HCU specification.

Outline and pins
----------------

The top's floorplan is 5,763.36 by 2,881.68 um, a 2:1 rectangle derived
from the lane's outline of 1,360.80 by 907.20 um (run top_backend). The four lanes' stream ports are on the north edge on Metal4, each
lane's straight above the lane, with lane 0 at the west. The issue stream
sits at the centre of the north edge. Clocks, resets, test and ring ports
enter on the west edge on Metal3, below the lane row. Signals use Metal1 to
Metal5 inside the unit.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Level
     - State
   * - GDS
     - lane and top
     - not yet built. The flow stops after placement.
   * - LEF abstract
     - lane, top
     - The lane's LEF is written from the placed lane for the top's own
       flow (make lane-views). The top's LEF is not yet built.
   * - Liberty, slow (1.08 V, 125 C), fast (1.32 V, -40 C) and typical
       (1.2 V, 25 C), one session a corner
     - lane, top
     - The lane's models are written from the placed lane with the clock
       latency set to zero, for the top's flow only. They are not hand-off
       views. The top's models are not yet built.
   * - flat netlist
     - top with lanes
     - not yet built. The synthesized netlists of both levels exist
       (make lane-synth and make top-synth), without scan.
   * - SPEF, by corner
     - lane and top
     - not yet built, since nothing is routed
   * - SDC, func and shift modes
     - lane and top
     - written, in ``constraints/``
   * - published lane clock latency
     - lane
     - not yet measured. It needs the lane's routed database.
   * - partition budgets
     - lane
     - written, in the lane SDC and the Dinant-HCU specification, Timing
       budgets
   * - run records
     - both
     - ``runs/`` holds no record yet

The Makefile builds the levels through placement and the lane views for
the top. Targets for routing, the final views, the flat netlist and the
SPEF are still to be written. No level has had a whole sign-off run. Only
the checks on the sources and the early constraint checks have run.

Clocking contract
-----------------

The unit owns its ``clk_core`` tree from the port on its west edge to every
flop and SRAM clock pin. The lanes publish one clock latency at the slow
corner, and the top balances its own sinks to the lane pin arrival plus
that latency, so the unit has one insertion delay from its clock port to
its registers. That figure will be published with the routed views. It is
budgeted at 4.7 ns (2.3 ns to the lane pins and 2.4 ns in the lanes), within
the specification's 5.1 ns, with at most 0.6 ns of skew across both levels
and 0.3 ns of arrival spread at the four lanes' port registers.

Every port budget of the unit counts from the mean clock arrival at its
registers, not from the clock port. The chip's tree must therefore deliver
``clk_core`` to the particle store's and the force pipelines' registers on
these streams at the unit's published insertion delay, that is, balance its
tree so that their registers and the unit's are clocked at the same time.
If the neighbours are clocked earlier or later, the difference comes
straight out of the port budgets below, at setup on one side and at hold on
the other.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside the unit
   * - ``rec_in*``, ``rec_out*``
     - ``clk_core``
     - 4.5 ns input and output delay
   * - ``issue_valid``, ``issue_ready``, ``issue_data``
     - ``clk_core``
     - 5.0 ns
   * - ``ring_*``
     - ``clk_ring``
     - 18 ns
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - chain's clock
     - 45% of the period in the func mode, 18 ns in the shift mode
   * - every port in the shift mode
     - both at 25 MHz
     - 18 ns
   * - ``rst_core_n``, ``rst_ring_n``
     - none
     - asynchronous, 10 ns bound to the synchronizers

The budgets assume an ``sg13g2_buf_2`` driving each input and 20 fF on each
output. Minimum delays are 0 ns. ``clk_ring`` is asynchronous to
``clk_core`` and needs no relation to it. In the shift mode both clocks run
at 25 MHz with ``scan_en`` and ``test_mode`` held at 1, and in the func mode
both are held at 0.

Reset sequencing
----------------

Both resets are asserted asynchronously and released through two-stage
synchronizers inside each level, so the chip needs only to hold each one
low for a few cycles of its own clock while that clock runs. The unit's
ports are quiet while the logic behind them is in reset, as the interface
states.

At power-up we suggest this order:

1. Hold both resets low with both clocks running, then release
   ``rst_ring_n``.
2. Write the lane settings over the ring with ``all`` writes, while
   ``rst_core_n`` is still low. The core takes the ring side's registers
   when it leaves reset, committed or not.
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

Ring programming
----------------

The top node is hop 0 and lanes 0 to 3 are hops 1 to 4. A packet is a
command word with ``ring_in_first`` high and two data words, on consecutive
``clk_ring`` cycles, and each node adds one cycle. A read answer comes back
on ``ring_out`` in the same packet, five cycles after it entered.

Lane settings (``ETA``, the level limits, the scales and ``STEP_EXP``) should
be written with the ``all`` bit, so every lane gets the same value in one
pass, and committed with one ``all`` write to ``COMMIT``. Ring writes change
only the ring-side registers. The commit sends the whole set to the core,
and each lane applies it at the next change of ``block_time``, so every
particle of a block step is corrected with one set. A commit sends the
ring-side registers as they stand when its transfer starts, so every write
should be made before the commit that is to carry it. The top's
``CONTROL``, ``FILL_COUNT`` and ``FILL_LEVEL`` take effect at their commit,
and a commit with ``FILL`` set starts one fill.

The host cannot read back which set a lane is using. Ring reads return the
ring-side registers, and counters come from snapshots that are a few ring
cycles old. To know that new settings are in use, wait for the commit to
cross (a few ring cycles) and then for ``BLOCK_TIME`` to change.

Power and IR drop
-----------------

The unit has one supply pair, ``VDD`` and ``VSS``. Its supply pins are the
2.2 um TopMetal1 (vertical) and TopMetal2 (horizontal) straps on a 50.4 um
pitch across the whole die, and the chip's grid joins them on TopMetal2. The static IR limit of 3% per rail is split into 1.5%
for the top, from the unit's straps to the lanes' Metal5 straps, and 1.5%
inside each lane, because the two drops add. The chip's own drop to the
unit's straps is outside these figures. Power and IR have not yet been
measured at either level.

Test
----

The unit has 15 scan chains: ``scan_in[2:0]`` and ``scan_out[2:0]`` for the
top and ``scan_in[3n+5:3n+3]`` for lane n. In each group of three the first
two chains are on ``clk_core`` and the third on ``clk_ring``. In the placed
databases the longest chain is 2,329 flops, a lane's ``clk_core`` chain. In
the shift mode ``test_mode`` holds every internal reset released, opens
every clock gate and disables the banks. The banks' own BIST ports are tied
off inside the unit and are not reachable from the chip.
