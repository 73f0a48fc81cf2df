Lane closure after routing
==========================

This record follows the lane from the routing of run lane_backend to a
routed database that is repaired on its extracted parasitics. Figures are
from the flow's own reports under ``build/hcu_lane/reports`` unless a
sign-off run is named. Slack is at the slow corner for setup and the fast
corner for hold.

Outline and first route
-----------------------

Run lane_backend ended at 69.6% utilization with a placement growth factor
of 1.12 over the scanned synthesis area. The factor is now 1.12 times 69.6 /
62 = 1.26 (``flow/hcu_lane/config.tcl``), which gives a lane of 1,360.80 by
907.20 um. The routed lane of this record came to 730,425 um2 of cells in a
core of 1,185,823 um2, 61.6% (``6_final_figures.txt``, second attempt below).

The setup miss of -2.80 ns in lane_backend had one cause that the paths
showed: after setup repair, ``remove_rebuffer_chains`` strips chains of
eight or more rebuffer cells, and the driver of such a chain was then left
with the whole fanout, with no slew repair after it. Slew and capacitance
repair now run again after the chains go (``flow/cts.tcl`` and
``flow/route.tcl``). With that, the route of commit 2182f23 read:

.. code-block:: text

   after the tree                         worst setup +0.05 ns, hold +0.04 ns
   global route, before repair            worst setup -2.33 ns
   global route, after repair             worst setup +0.023 ns (1,296 endpoints repaired)
   detailed route, extracted (OpenRCX)    worst setup -0.73 ns, 264 endpoints, hold +0.01 ns

The 264 endpoints are record-buffer and corrector registers fed from long
nets, among them slews up to 2.84 ns against the 2.51 ns limit
(``5_repair_electrical_before.txt``).

Repair on extracted parasitics
------------------------------

Three ways of repairing the routed lane were tried.

1. A stage of its own read the routed database afresh, repaired against the
   extracted parasitics (-0.775 to -0.018 ns, 260 nets changed), destroyed
   the wires of the changed nets and ran the detailed router. The router's
   first pass reported 360,432 violations at 80% of the die: from a database
   read afresh it had no guides for the untouched nets and took every net as
   new. The run was stopped.
2. The same stage with every wire destroyed and a full second route. The
   repair itself reached -0.017 ns with a 0.1 ns margin, but the new route
   moved other long nets, and the extracted result was worse than before:
   -2.03 ns worst setup, -292.9 ns TNS, slews up to 4.19 ns on
   ``u_record_buffer`` read-mux outputs that run to the output buffer.
3. The repair moved into the routing stage: after detailed routing the
   session extracts its own result, repairs it with slew and capacitance
   margins of 20%, and routes again incrementally while the router's guides
   still match its wires. The repair at global route takes the same margins.
   The detailed route before the repair read -2.06 ns extracted. The
   repair reached -0.305 ns; removing rebuffer chains (82 cells) then took it
   to -0.52 ns, and the second, incremental pass of the router stopped on
   signal 11. Without the chain removal, the same pass stopped on signal 11
   again, in the router's pin access (``FlexPA::genInstRowPattern``). The
   top, with the same stage, routed clean (run top_clock_tree).

The three attempts missed, and the lane now routes without repair after
detailed routing. The top's build showed the third way to leave the new nets
of the repair unrouted (run top_backend), so the flow no longer repairs
after detailed routing at either level. The same placement has given -0.73 and -2.06 ns extracted
in two routes, so the record-buffer read-mux nets that run to the output
buffer, driven by ``a22oi_1`` and ``o21ai_1`` cells, are what limits it:
their length after detailed routing varies by route and is not seen at
global route. The next step is in the RTL or the floorplan: a register or a
placement region between the record buffer's read mux and the output
buffer, or stronger drivers forced there.

Sign-off of the routed lane
---------------------------

``signoff run signoff/hcu_lane.toml -j 6`` on the lane routed without repair
after detailed routing (the flow of this record's commit; its figures also
in ``runs/signoff.csv`` from the ``--record`` run). 26 checks pass, among
them drc (0 violations), lvs, equiv, gatesim, routing, antenna, crossings,
power, ir, clocks, bench, coverage and mutants. Three fail:

.. code-block:: text

   FAIL  electrical   slew up to 4.664 ns (limit 2.507) on record-buffer clock-gate enables,
                      capacitance up to 441.8 fF (limit 300), one gated clock root with fanout 16
   FAIL  slack        setup/func/slow_1p08V_125C: -2.8753 ns, 953 of 10010 endpoints
   ERROR record       runs/signoff.csv had no row for hcu_lane

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off
     - Target
   * - setup, slow corner, func
     - -2.875 ns
     - 0
   * - hold, fast corner
     - +0.030 ns
     - 0
   * - clock latency (mean arrival), slow
     - 2.103 ns
     - 2.4 ns share
   * - clock skew
     - 0.309 ns
     - 0.35 ns share
   * - port skew
     - 0.129 ns
     - 0.2 ns share
   * - utilization
     - 61.6%
     - 62%
   * - IR drop
     - 0.113% (1.35 mV)
     - 1.5%
   * - power, func workload
     - 31.6 mW
     -
   * - DRC, LVS
     - 0, match
     - clean

The project's own checks on the same database: ``make scan-shift-lane``
passes (chains of 2,329, 2,329 and 315 flops shift their traced length),
``make hold-share-lane`` gives 0.43% of standard-cell area, and ``make
lane-utilization`` 61.6%.
