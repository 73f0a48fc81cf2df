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
   This is the flow now (commit 3c3ec55); its figures follow below.
