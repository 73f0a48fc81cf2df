Top back end under make
=======================

The top was built with ``make THREADS=4 LANE_VIEWS_FROM=4_cts top-gds`` at
the flow of this record's commit, on the lane of run lane_closure. The lane's
timing views and its published latency came from the lane's clock-tree
database (``4_cts``), not the routed one, because the routed lane was not
ready when the top had to start; make's default takes them from ``6_final``.
The lane's abstract is the same either way. The view session published a
lane latency of 1.660 ns at the slow corner, measured without the SDC's
driver on the clock port, which the top's trunk replaces.

Clock tree
----------

From ``build/dinant_hcu/reports/4_cts_clock.txt`` (placement estimates):

.. code-block:: text

   clk_core  slow  lane pins 2.354 2.358 2.358 2.364 ns, spread 0.011 ns
   top flops 3.894 ns, lane flops 4.019 ns, gap 0.124 ns
   top flops 4.163 ns, lane flops 4.019 ns, gap -0.144 ns
   clk_core  slow  registers  3300  mean 4.157 ns  insertion 4.934 ns  skew 0.885 ns
   clk_core  slow  banks from 3.419 to 3.979 ns

The delay of the top branch ends 0.144 ns past the lane flops: the smallest
cell the loop tries, a buffer driving the tree's root, is a 0.27 ns step
there. The banks are clocked 0.2 to 0.7 ns before the top's registers.

Routing
-------

1,688 diodes went beside the lanes' pins before global routing. Global
route read -0.29 ns setup and -0.09 ns hold before its repair. Detailed
routing ended with no router violation and no antenna violation.

A first build repaired again after detailed routing, in the same session;
its sign-off timing run (``--only timing``) found 12 nets of that repair in
``u_queue/u_write_buffer`` with no wires, that is, open. Repair after
detailed routing was then taken out of the flow for both levels
(run lane_closure), and the top was routed again without it.

From ``build/dinant_hcu/reports/6_final_slack.txt`` and
``6_final_figures.txt`` (one set of nominal extracted parasitics):

.. code-block:: text

   setup, slow   clk_core -0.39 ns   clk_ring +17.86 ns   asynchronous +2.58 ns
   hold, slow    clk_core +0.17 ns   clk_ring +0.39 ns
   clk_core  slow  registers  3300  mean 3.532 ns  insertion 3.997 ns  skew 0.520 ns
   clk_core  fast  registers  3300  mean 1.650 ns  insertion 1.979 ns  skew 0.359 ns
   clk_core  slow  port registers    17  from 3.532 to 3.665 ns  window 0.133 ns
   cells 6703063 um2 in a core of 16412228 um2, utilization 40.8%

Three fanout pins over 8 remain in ``u_queue/u_write_buffer``
(``6_final_electrical.txt``). The GDS streamed with the banks' and the
lane's layouts once the streamer stopped requiring a layout of the SRAM's
own empty edge cells. The sign-off run of the top follows in the closing
section of this record.

Sign-off and own checks
-----------------------

``signoff run signoff/dinant_hcu.toml -j 8 --record`` on this database. The
lane macro is timed by its views from ``4_cts``. Passed: lock, design, size,
structure, equiv, bench, crossings, coverage, placement, parasitics,
antenna, corners, grid, rtl, gatesim, power, constrained, exceptions, sdc,
macros, routing, ir and mutants. Open:

.. code-block:: text

   electrical  bank A_DOUT up to 88.54 fF (at most 64) at the slow corner
   slack       setup/func/slow -1.1096 ns, 9 of 8862 endpoints (walk to write buffer)
               hold/func/fast -0.0227 ns, 1 endpoint (scan_in[1] to a walk register's scan input)
   clocks      slew at typical 370.29 ps (at most 150) on two walk registers
   lvs         11 of 12: nothing shows that the hcu_lane macro is clean
   drc         had not finished when the pass closed

The project's own checks on both routed levels (``make flat-timing
hold-share lane-channels scan-shift-flat``):

.. code-block:: text

   flat setup, func, slow        -2.014 ns   (the lane's own paths, nominal parasitics)
   flat hold, func, fast          0.000 ns
   clk_core insertion, slow       3.997 ns   limit 5.1
   clk_core skew, slow            0.855 ns   limit 0.6, banks' A_CLK to walk registers
   clk_core lane pins             0.027 ns   limit 0.1
   port-register spread, slow     0.152 ns   limit 0.3
   clk_ring lane pins, slow       0.163 ns   limit 0.1
   hold buffers, flat             0.99% of standard-cell area, limit 10%
   channels between lanes         40.32 um each, limit 50
   scan shift, flat               15 chains pass
