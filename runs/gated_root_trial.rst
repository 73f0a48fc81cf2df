Gated roots at the gate's pin (trial after release 1.1)
=======================================================

Release 1.1's lane skew depends on the route of a few clock-gate nets
(design review, F2): each gated root, the single ``sg13g2_buf_8`` that a
clock gate drives, stands at the mean of its leaves, up to 108 um from its
``sg13g2_slgcp_1`` gate, so the weak gate drives a long net. This trial
put each gated root at its gate's output pin, so that the gate drives a
short net and the root the long one. It is a trial on release 1.1's
databases, not a release, and the flow is unchanged: the change below was
made in a separate working tree at fd4311d and is not committed to the
flow.

Change
------

In ``buffer_gated_net`` (``flow/scripts/clock_leaves.tcl``), the buffer of
the last level, the gated root, takes its driver's pin location in place
of the mean of its loads:

.. code-block:: text

   +      # A single buffer is the gated root: it stands at its driver's pin, so
   +      # that the weak gate drives a short net and the root the long one.
   +      if {[llength $groups] == 1} {
   +        lassign [[$net getFirstOutput] getAvgXY] found x y
   +        set x [expr {double($x) / $dbu}]
   +        set y [expr {double($y) / $dbu}]
   +      }

The procedure serves both levels (``flow/cts.tcl`` and
``flow/top_cts.tcl``), so the trial changed the top's gated roots too.

Runs
----

``make lane-final THREADS=4`` in a build folder of its own that held a copy
of run release_1_1b's lane (build b16), so make rebuilt the lane from its
tree stage (05:57 to 06:32), beside the release run's top extra decks and
CI. Then ``make lane-gds`` and ``signoff run signoff/hcu_lane.toml
--release -j 8`` with its own ``--out``, and ``make lane-views top-gds
THREADS=8`` for the top on that lane.

Lane
----

.. code-block:: text

                                 run release_1_1b (b16)   trial
   tree stage, slow corner
     clk_core mean, skew         2.133, 0.290 ns          2.069, 0.291 ns
     clk_core port window        0.120 ns                 0.130 ns
     fast port window            0.050 ns                 0.092 ns
     setup, hold                 +0.10, +0.05 ns          +0.07, +0.04 ns
     balance delay cells         241                      245
   ECO                           nothing changed          round 1: -0.089 -> +0.033 ns,
                                                          3 cells added, 2 resized
   final (flow report, slow)
     clk_core mean, insertion    1.989, 2.288 ns          1.949, 2.195 ns
     clk_core skew               0.337 ns                 0.263 ns
     clk_core port window        0.152 ns                 0.108 ns
     clk_ring skew, port regs    0.114 ns, 0.024 ns       0.113 ns, 0.043 ns
     published latency           1.680 ns, 0.686 ns       1.609 ns, 0.698 ns
   sign-off, --release           SIGNOFF PASS, 29         SIGNOFF PASS, 29 (record 17 of 17
                                                          against runs/signoff.csv, goals 6 of 6)
     setup, hold                 +0.036198, +0.053296 ns  +0.030917, +0.037600 ns
     clock skew                  0.337 ns                 0.263 ns
     port skew clk_core, ring    0.120, 0.046 ns          0.073, 0.059 ns
     clock slew (typical)        123.6 ps                 128.8 ps
     cell area, power            653,008 um2, 26.159 mW   653,295 um2, 26.066 mW
     clock power                 6.20 mW                  6.10 mW
     IR drop (VDD)               0.119%                   0.111%

On the lane the change does what F2 asks: the routed skew falls from 0.337
to 0.263 ns and the port window from 0.152 to 0.108 ns. It costs 15 ps of
hold at the fast corner (+0.0376 ns) and 5 ps of setup. Whether the skew
is now independent of the gate nets' routes was not measured: no second
route was made.

Top
---

On that lane the top's tree stage balanced to the new published latency
(lane flops at the lane pins plus 1.609 ns), with ``clk_core`` skew
0.147 ns (0.155 ns in run release_1_1b). Its route-clock session left hold
at -0.047 ns on 85 endpoints (-0.033 ns on 52), and the route stage's hold
repair on global-route parasitics met 246 failing endpoints (188). The
incremental global route after that repair stopped with GRT-0232 (routing
congestion too high) at 07:30, 41 minutes into the stage, and wrote no
congestion report. The top was not routed, so neither the top's sign-off
nor flat timing was run.

The trial changed two things at the top at once, its own gated roots and
the lane's latency, and it does not tell which one led to the extra hold
repair and the congestion. Not analysed further.

Outcome
-------

The change is not taken into the flow. A next attempt would apply it to
the lane alone (a setting of the level's configuration), build the top on
that lane with the top's tree as in release 1.1, and read the top's
congestion map at global route before detailed routing.
