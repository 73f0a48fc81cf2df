Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second set of cases was found later by
reading the plan against the requirements. Each row gives the failing case,
its severity, the fix that the plan or the design now carries, and the test
or run that covers it. Rows R1 to R11 are from the first review, S1 to S5
from the second, Q1 to Q3 from the review of the queue's change to
serial filing, R12 to R15 from the review of release 1.1's plan, F1 and F2
from probes of the databases of run release_1_1, F3 from a probe of
build t16, whose databases the release run of release 1.1, release_1_1b,
rebuilt byte for byte, and R18 to R22 from the review of release 1.2's
plan (spare cells and a metal-only ECO). The results in the last column are those of each level's
last whole sign-off run, and of the flat timing on the routed levels. For
the lane that is run lane_signoff, SIGNOFF PASS on the RTL frozen at commit
c29eda7. For the top it is run top_backend, built on the earlier lane of run
lane_closure. Every run of both benches passed in both. The top is being
rebuilt on the signed-off lane, and the top's results below stand until
that rebuild replaces them.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - The first operation list needed 28 FP32 sums a particle against 24
       adder slots, so the interval would have been 14 cycles.
     - high
     - The FP32 adders carry only A, u, w, d and S1 for each axis (15
       sums). The increments use dx = dt^2 (S1/24 - C/30) and
       dv = dt (S1/6 - C/8), and the criterion has a narrow adder of its
       own. The schedule is shown slot by slot in the specification.
     - lane bench ``test=workload``, ``interval_cycles`` 12.0 (run
       lane_signoff), and the slot tables in the specification, Lane
       schedule
   * - R2
     - The last particle of a step inserts while its output record is held
       back, the step ends and the same index is issued again while its
       record is still in the lane.
     - high
     - The new level travels on the fifth output beat, and the insertion
       request rises only after that beat is accepted. A step ends only
       when inserted equals issued, and the next step starts only when the
       batch and write buffers are empty.
     - top bench ``test=stall_end``, and the bench's check in every run that
       no index is issued again before its output record is accepted. Pass
       (run top_backend). On the rebuilt top the sign-off bench passes (run top_signoff)
   * - R3
     - Over a whole 1,024-particle step, fill and drain alone give 3.03
       cycles a particle, so a 3.0 bound on that measure would fail.
     - low
     - ``particle_interval_cycles`` is the mean interval between accepted
       output records over all lanes, first to last, with every ready high.
     - top bench ``test=workload``, ``particle_interval_cycles`` 2.994 (run
       top_backend). Not measured on the rebuilt top, whose sign-off bench
       passes (run top_signoff)
   * - R4
     - Raising the lower limit moves a level 0 particle straight to level 3
       at a block time where level 3 is not due.
     - high
     - The target is clamped into the limits first, and the level then
       moves at most one step toward it, rising only when T is a multiple of
       2^(L+1). Level arithmetic is five bits wide.
     - lane bench ``test=limits`` (limit changes, levels 0 and 15) and
       ``test=extremes`` (levels 0 and 15). Pass (run lane_signoff)
   * - R5
     - A toggle synchronizer for the configuration loses or invents an
       update across a reset of either clock domain.
     - high
     - A four-phase request and acknowledge that is idle in reset on both
       sides. The core fetches the whole set after its own reset before
       ``rec_in_ready`` rises.
     - lane and top benches ``test=reset_core`` and ``test=reset_ring``, each
       after one and after two commits. The lane's ``reset_ring`` requires a
       record in the first cycle after release, and the top's ``reset_core``
       offers records from the reset on. Pass (runs lane_signoff and
       top_backend). On the rebuilt top the sign-off bench passes (run top_signoff)
   * - R6
     - A packet sent in the first ring cycle after the ring reset loses its
       command word, and its next data word is taken as a command.
     - medium
     - ``ring_in_first`` and ``ring_out_first`` mark the command word, and a
       node ignores words until it sees that flag.
     - lane and top benches ``test=ring_first``. Pass (runs lane_signoff and
       top_backend). On the rebuilt top the sign-off bench passes (run top_signoff)
   * - R7
     - Products of squared magnitudes overflow FP32 for large step-scaled
       values, and a uniform field gives 0/0.
     - medium
     - The four squared magnitudes are scaled by the largest exponent
       before the products. A zero denominator means raise and a zero
       numerator means lower.
     - lane bench ``test=extremes`` (magnitudes near 2^60 and 2^-60, zero
       jerk, zero snap). Pass (run lane_signoff)
   * - R8
     - Lane pins 0.3 ns apart plus port registers 0.25 ns apart inside a lane
       exceed the 0.3 ns arrival spread, and neither level's run sees it.
     - high
     - 0.1 ns between the four lane clock pins and 0.2 ns among each lane's
       port registers, which have an ungated sub-tree of their own.
     - lane sign-off ``clocks`` check, port skew 0.152 ns from the mean (run
       lane_signoff), with a port-register window of 0.208 ns in the flow's
       report, 8 ps over the lane's 0.2 ns share (run lane_columns). ``make
       flat-timing``, spread 0.275 ns and ``clk_core`` lane pins 0.067 ns apart
       (run top_signoff). The ``clk_ring`` lane pins are 0.165 ns apart
       against 0.1 ns, a miss of that run
   * - R9
     - Metal1 and Metal5 are both horizontal, so straps at the stock pitch
       reach one rail in ten and the others float.
     - medium
     - A Metal5 strap over every rail with a via stack every 20 to 30 um.
       The top's TopMetal1 runs vertically across every lane strap.
     - lane sign-off ``grid`` and ``ir`` checks, 0.100% on VDD and 0.092%
       on VSS (run lane_signoff), and the top's ``grid`` and ``ir``
       checks, 0.07% on VDD and on VSS (run top_signoff). Pass
   * - R10
     - The record and output buffers alone fill 40% of a 360,000 um2 lane,
       so the first outline would route at about 80%.
     - medium
     - The first outline assumed 25 um2 a cell. The outline is now derived
       from the synthesized area and the growth measured on the routed
       lane.
     - runs first_synthesis, trial_placement, lane_backend, lane_closure and
       lane_columns, and the lane's sign-off, 62.4% utilization in a die of
       1,234,518 um2 against the goal of 1,250,000 um2 (run lane_signoff).
       ``make lane-utilization`` last ran on the lane of run lane_closure
       (61.6%)
   * - R11
     - A 2.6 ns top trunk and a 2.5 ns lane tree use the whole 5.1 ns
       insertion limit, and a 5% derate exceeds it.
     - medium
     - 2.3 ns from the port to the lane pins with a placed trunk, 2.4 ns in
       the lane, and top sinks balanced to the lane mean.
     - ``make flat-timing``, largest insertion delay 4.130 ns at the slow
       corner with derate (run top_signoff)
   * - S1
     - Output delays referred to the clock port leave no time for the flop
       once 4.7 ns of insertion delay is counted.
     - high
     - None needed. The port budgets of both levels count from the mean
       clock arrival at the level's registers, as the chip balances its
       tree to the published insertion delay, so insertion delay does not
       come out of the budget. The integration notes state this.
     - sign-off ``sdc`` and ``clocks`` checks. Both pass in the lane (run
       lane_signoff). Both pass at the top (run top_signoff)
   * - S2
     - The first ring write after a ring reset copies a mixture of one new
       and several default settings into a running lane.
     - high
     - Ring writes change only the ring side. A write to ``COMMIT`` sends
       the whole set, and the lanes apply it at the next change of the block
       time.
     - lane bench ``test=commit`` and ``test=reset_ring``. Pass (run
       lane_signoff)
   * - S3
     - Record inputs referred to the clock port need 4.7 ns of hold delay
       that no level has room for.
     - high
     - None needed, for the reason given for S1. Minimum input delays
       also count from the mean clock arrival.
     - sign-off ``slack`` (hold) and ``sdc`` checks. Lane hold +0.0627 ns
       at the fast corner (run lane_signoff). Top hold passes in sign-off, and flat
       hold is +0.0323 ns at the fast corner (run top_signoff)
   * - S4
     - A core reset in mid-record leaves the record stream misaligned for
       good, because the stream has no first-beat mark.
     - high
     - The header carries the beat number, and the lane drops beats until
       beat 0. A top core reset empties the queue, and the particle store
       must treat outstanding indices as lost.
     - lane bench ``test=reset_core`` and ``test=framing``, and top bench
       ``test=reset_core``. Pass (runs lane_signoff and top_backend).
       On the rebuilt top the sign-off bench passes (run top_signoff)
   * - S5
     - A ring reset during the configuration capture clears the ring-side
       registers while the core still samples them.
     - medium
     - The set crosses from transfer registers without reset that load only
       while the handshake is idle, so a reset drops the request but not
       the data. Counters cross the same way.
     - lane and top benches ``test=reset_ring`` and ``test=reset_core``, and
       the sign-off ``crossings`` check at both levels. Pass (runs lane_signoff
       and top_backend). On the rebuilt top the sign-off bench and
       ``crossings`` check pass (run top_signoff)
   * - Q1
     - The queue change to serial filing and one shared write buffer was
       reviewed in the same way. A due level of 1,024 particles that all
       sit in bank 0 keeps the walk reading bank 0 in every cycle, so no
       insertion write drains, the write buffer fills, ``ins_ready`` falls
       and the lanes stall. The particle interval comes out near 3.9 cycles
       against 3.0. The plan's per-bank buffers fail the same case.
     - medium
     - A full write buffer holds the walk for one cycle, so its oldest write
       gets the bank. The issue rate falls to about 1.5 cycles an index for
       that layout alone, and the insertion rate is kept.
     - top bench ``test=one_bank``, a due level of 256 particles in bank 0.
       Issue interval 1.380 and particle interval 2.965 cycles (run
       top_backend). Not measured on the rebuilt top, whose sign-off bench
       passes (run top_signoff)
   * - Q2
     - A fill requested while ``RUN`` is set had two readings: wait for the
       queue to stop, or run at the end of the current step.
     - low
     - The fill runs after the current step ends and before any further
       step, through the same write buffer, and with ``RUN`` still set the
       steps continue from T = 0. The interface states this.
     - top bench ``test=fill_running``. Pass (run top_backend).
       On the rebuilt top the sign-off bench passes (run top_signoff)
   * - Q3
     - The queue's ``ins_ready`` rises before the top has fetched its
       configuration after a core reset.
     - low
     - None. ``ins_ready`` is an inner port of the top, the queue needs no
       configuration to file, and no lane holds a particle before a fill.
     - not covered. No bench run or check exercises it
   * - R12
     - The lane's port-register roots are ``sg13g2_buf_8`` cells placed
       before the tree, and the tree builder skips a net that already
       holds one of its own cells. With ``sg13g2_buf_8`` in the builder's
       list for the inner levels, both root nets would be skipped and the
       clock pins would drive thousands of registers.
     - high
     - ``sg13g2_buf_8`` stays out of the builder's list. The grouped leaves
       are marked as netlist cells, which the builder takes as sinks: it
       raises the skip only for its own cells of source type timing.
     - lane tree trials tree_t2 to tree_t5: both root nets built, every
       clock net within the fanout limit of 8 in tree_t3 to tree_t5
       (``runs/lane_tree_trials.rst``). On the routed lane of build b15
       (``runs/release_1_1_builds.rst``) sign-off's electrical check passes
       (fanout 8, antenna diodes aside) and its clocks check passes; the
       same in the first release run, release_1_1, which rebuilt that lane
       byte for byte (``runs/release_1_1_first_run.rst``), and in release
       1.1's release run, release_1_1b, on the lane of build b16
       (``runs/release_1_1.rst``)
   * - R13
     - Release 1.0 already clustered at 8 sinks within 100 um and still
       built 1,020 leaves of 5.0 sinks, so smaller cells alone would leave
       the clock tree near 27,000 to 32,500 um2.
     - medium
     - Leaves are filled by grouping (``flow/scripts/clock_leaves.tcl``),
       with a bound of 30,000 um2 on the lane's clock-tree cells, judged on
       trial trees at placement before a full build.
     - area report on each trial (``flow/scripts/area_classes.py``): 646
       leaves of 7 or 8 registers; 37,335 um2 in tree_t3, 29,836 um2 in
       tree_t10, 24,529 um2 with the balance by subtrees (trial lane_s1).
       On the routed lane of build b15, with the wide leaves on
       ``sg13g2_buf_8``: 25,238 um2 at 6_final, under the bound
       (``runs/release_1_1_builds.rst``), and the same in run release_1_1;
       25,204 um2 in 1,170 cells in run release_1_1b
   * - R14
     - The lane's port-register window is 0.208 ns against its 0.22 ns
       share. A leaf of 4 registers beside leaves of 8 moves its registers
       by up to 26 ps on ``sg13g2_buf_2`` leaves, which the leaf balance's
       0.10 ns tolerance cannot take out.
     - medium
     - The port-register nets keep ``sg13g2_buf_16`` leaves, and grouping
       gives them equal sizes (7 or 8 registers).
     - window at the tree stage 0.144 ns (tree_t3) and 0.095 ns (tree_t5)
       against 0.242 ns for release 1.0 at the same stage. Routed window
       0.154 ns on the lane of build b15 (flow's final report); in run
       release_1_1 the same, with sign-off's ``clk_core`` port skew 0.118 ns
       against 0.3 ns and the flat port-register spread 0.223 ns against
       0.3 ns (``runs/release_1_1_first_run.rst``). In run release_1_1b:
       routed window 0.152 ns, sign-off port skew 0.120 ns, flat spread
       0.2034 ns on the specification's port registers
       (``runs/release_1_1.rst``)
   * - R15
     - The plan's outline figures for 655,000 um2 of lane cells were wrong:
       the outline rule gives 221 rows and a die of 1,286.88 x 858.06 um,
       a lane row 296 um shorter and a top near 14.95 mm2.
     - low
     - The figures are corrected in the plan; the top's bound of 15.5 mm2
       follows from the lane's bound of 1.14 mm2 (a top near 15.41 mm2).
     - lane die 1,292.64 x 861.84 um (222 rows, growth factor 1.13) and top
       die 5,491.20 x 2,745.60 um in builds b15 and t15
       (``runs/release_1_1_builds.rst``); sign-off's goals check passes on
       both in runs release_1_1 and release_1_1b (lane 1,114,049 um2, top
       15,076,639 um2)
   * - F1
     - The flat check of the arrival spread at the lanes' port registers
       judged the flops that the flow hangs on its port roots, those wired
       to a port through buffers only (349 a lane). The specification names
       the first and last flops on each port path (413 a lane): the ring
       node's 47 input registers, behind its packet decode, were left out.
       Run release_1_1 passed the check with ``clk_ring`` at 0.0791 ns,
       where its port registers spread 0.3948 ns against 0.3 ns.
     - high
     - The check takes the specification's rule
       (``scripts/flat_timing/port_registers.tcl``). The lane's tree takes
       the ring's port root out, so that the builder balances the ring's
       port leaves with its other leaves (``flow/cts.tcl``, 0cffd12).
     - ``make flat-timing``: FAIL on the databases of run release_1_1
       (0.3948 ns), PASS on release 1.0's (``clk_core`` 0.2983 ns,
       ``clk_ring`` 0.1497 ns); builds b16 and t16: PASS (``clk_ring``
       0.1099 ns, ``clk_core`` 0.2034 ns) (``runs/release_1_1_first_run.rst``);
       run release_1_1b, release 1.1: PASS with the same figures
       (``runs/release_1_1.rst``)
   * - F2
     - Each gated root of the lane's tree stands at the mean of its leaves,
       up to 108 um from its ``sg13g2_slgcp_1`` gate, so the weak gate
       drives a long net. In run release_1_1 one such net was routed 1.64
       times its half-perimeter, its gate and gated root were 0.2 ns slower
       than at the tree stage, and the lane's skew was 0.495 ns (0.290 ns at
       the tree stage), which left the flat ``clk_core`` skew 35 ps under
       its 0.6 ns limit.
     - medium
     - None yet. Placing the gated root at the gate's pin, and reporting
       the lane's skew on the route stage's extraction, would address it.
     - probe of the routed lane (``runs/release_1_1_first_run.rst``, Lane clock skew);
       in build b16 the same net routed at its half-perimeter (108.0 um) and
       the lane's skew was 0.337 ns, so the figure depends on the route; the
       same in run release_1_1b (``runs/release_1_1.rst``); trial with the
       gated roots at the gates' pins: lane skew 0.263 ns and SIGNOFF PASS at
       the release bars, top stopped by routing congestion in its route
       stage, not taken into the flow (``runs/gated_root_trial.rst``)
   * - F3
     - The top's branches are balanced at the tree stage on placement
       estimates, which give every clock net one wire resistance. The
       band's branch net, about 1,120 um long, is estimated at 2,200 ohm
       and extracts at 569 ohm, so on the extraction the band's registers
       arrive 0.22 to 0.26 ns before those of the bank channel and the
       issue port registers, and the top's ``clk_core`` register skew is
       0.401 ns against 0.155 ns at the tree stage. The ECO's balance only
       delays early branches, so it leaves the late ones. The skew costs
       hold margin from the band into the channel: the top's worst hold
       path, +0.043 ns at the fast corner, is such a path.
     - low
     - None yet. The tree stage could time long clock nets with the
       extraction's resistance, or the ECO could balance late branches as
       well as early ones.
     - probe of build t16 at the slow corner, one corner a session
       (``runs/release_1_1.rst``, Top register skew); sign-off and flat
       timing pass in run release_1_1b (top hold +0.042847 ns)
   * - R18
     - The plan's budget table split the arrival spread as 0.1 ns between
       lane pins and 0.2 ns among a lane's port registers, while the design
       uses 0.08 and 0.22 ns. A lane at 0.215 ns with lane pins at 0.095 ns
       would pass both of the table's shares and fail the 0.3 ns flat
       limit.
     - low
     - The budgets state 0.08 and 0.22 ns, as the partition budgets do, and
       flat timing judges the whole 0.3 ns.
     - flat timing's port-register spread and lane-pin spread in every
       release run
   * - R19
     - One island of the first mix was 168.7 um2 before ties. A square grid
       at 100 um reach needs 117 islands in the lane (about 19,700 um2,
       2.95%), which takes the lane's cells over the 670,000 um2 goal, and a
       grid over the top's whole free core needs about 470 islands.
     - high
     - The lane's islands stand on a staggered lattice (rows 110 um and
       islands 220 um apart, odd rows offset), 55 islands with a flop in
       every second one. The top's islands stand only where registers are,
       each at the centre of the registers nearest its lattice point.
     - trial spare_trial (``runs/spare_trial.rst``): 8,896 um2 in the lane,
       farthest register 108.9 um from an island, 5,973 um2 at the top; the
       floorplan check's spare_reach and the area report's spare class in
       every build
   * - R20
     - A cut-record test on an idle lane never meets a correction write, so
       an ECO that leaves out the word-0 condition passes it: record B's
       beat 0 is accepted, the sender resets, C's beat 0 is accepted in the
       cycle before A's corrected word 0 is written, and C leaves with A's
       position x. Equivalence is checked against the same patched RTL, so
       nothing else catches it.
     - high
     - The cut-record test runs inside a sustained stream: for each cut
       after beats 0 to 4 the new beat 0 is swept over all 12 cycles of the
       interval (60 cases), and every record is checked against the model.
     - the patched bench's cut-record test: passes on the patched RTL and
       fails on it without the word-0 condition
       (``tests/cases/eco_without_word0.patch``, sign-off's faults check;
       ``runs/eco_interval.rst``); on the ECO lane's netlist not yet run,
       since no ECO lane is built (``runs/eco_stage.rst``)
   * - R21
     - Destroying and routing the touched nets again on the routed lane lets
       the router move neighbouring wires and clock wiring, so a neighbour
       can move to Metal4 and break the frozen layers, and clock wires near
       the port stage can move the lane's port-register window.
     - high
     - The ECO's nets are routed alone, on Metal1 to Metal3, in a session
       from the DEF in which every other net is held as special wiring, and
       their wiring is spliced back. The ECO lane's published latency and
       port-register window must equal the base lane's before the top is
       signed off on it.
     - sign-off's frozen check of the ECO lane (clock tree, base layers,
       Metal4, Via3, Metal5 and Via4 held, nets rerouted) and the ECO
       stage's latency and window check; neither run yet, since the ECO's
       route among the held wiring does not yet end clean
       (``runs/eco_stage.rst``)
   * - R22
     - The change needs at least 13 gates, two of them mux2, against one
       island's 11 gates with one mux2. A ready term written with room in it
       does not match a netlist without it, since equivalence compares every
       state: with the expected beat 3 and three contexts in use the RTL
       gives ready 0 and such an ECO 1.
     - high
     - The patched RTL is written in the form that the ECO implements. The
       extra ready term cost the interval (12.4 cycles against 12.0), so the
       ready flag stays, and a beat 0 that would meet a word-0 correction
       write is dropped as before, on a condition read from two existing
       registers of the corrector's start history. The interface gives the
       two cycles.
     - the lane bench's interval run on the patched RTL (12.0 cycles, 37
       cycles of latency; ``runs/eco_interval.rst``); equivalence of the ECO
       lane with the patched synthesis not yet run
   * - R23
     - The lane's ring, scan and reset budgets are the top's own port
       budgets, but the lane's pins meet the next lane or the top's ports
       over the top's wiring. The ring hop gives each lane 21.7 ns of a
       40 ns period (43.4 ns together), lane 3's ring exit and the scan pins
       leave nothing for 4 to 5.4 mm of top wiring beside the top port's
       18 ns or 4.5 ns, and the resets' 10 ns bound at the lane pins is the
       top's from its ports. A lane closed to these budgets alone can fail
       the hop or the top's ports.
     - high
     - Each budget leaves the other side its share and the top's wiring:
       ring inputs 19 ns and outputs 21 ns, scan and test pins the top's
       45% plus 2.5 ns, records 18.5 ns in the shift mode, resets bounded at
       7.5 ns (specification, Partition budgets). ``scan_en`` and
       ``test_mode`` are held by case analysis in both modes.
     - ``make budget-boundaries`` on the routed top (every boundary fits
       with the measured wire and 0.08 ns of clock offset; run
       lane_budgets) and ``make budget-boundaries-fails`` (fails on the
       earlier budgets)
   * - R24
     - Every lane output is budgeted at 20 fF, as at the top's ports, but
       the ring exits, scan outputs and insertion outputs drive the top's
       wiring directly, up to 0.351 pF, which adds 1.0 to 1.2 ns to the
       lane's clock-to-output beyond what its own sign-off timed. With
       stronger lane drivers the top leaves those nets unbuffered and the
       load grows (0.633 pF).
     - high
     - Those outputs are budgeted at 0.35 pF and 0.45 pF, and the lane's
       timing views carry the budget as the outputs' ``max_capacitance``,
       so the top's repair buffers each such net within it and the top's
       sign-off checks it.
     - the boundary check's load budgets (run lane_budgets: 19.0, 64.2,
       238.3 and 356.7 fF against 20, 350, 350 and 450 fF) and the top's
       sign-off electrical check
