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
