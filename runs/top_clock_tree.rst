Top clock tree and first top route
==================================

These development runs took the top's placement of commit 2182f23 through
``flow/top_cts.tcl``, ``flow/route.tcl`` and ``flow/finish.tcl`` in a
scratch folder, outside make, with lane views written by ``flow/views.tcl``
from the lane's first routed database of run lane_closure and its extracted
parasitics. Their figures decided the flow; the top's own run under make
follows in run top_backend. Arrivals are at the slow corner unless a line
says otherwise, as the stage reports them with placement estimates.

Trunk and lane branches
-----------------------

``flow/top_cts.tcl`` places the clk_core trunk from a buffer beside the west
port to a tap under the lanes midway between the two inner lane pins, with
sg13g2_buf_16 buffers at most 500 um apart, then splits west and east to the
midpoints between each pair of lane pins and on to a buffer under each pin.
22 buffers in all. The lane pins arrive within 0.011 ns of each other:

.. code-block:: text

   clk_core  slow  lane pins 2.357 2.362 2.362 2.368 ns, spread 0.011 ns

That is 0.06 ns over the plan's 2.3 ns from the port to the lane pins. Each
500 um segment costs 0.19 to 0.21 ns with the platform's clock wire estimate.

Three faults found on the way
-----------------------------

1. The lane's timing views were written with ideal clocks, so their arcs
   left out the lane's own tree: clk_core to ``rec_out_data[114]`` read
   0.18 ns at the fast corner where the lane flops launch 0.9 ns after the
   pin. Hold at the top then read -0.94 ns on every record output and
   -1.03 ns into the queue. ``flow/views.tcl`` now propagates the clocks for
   any database after the tree; the same arc reads 0.95 ns, and the worst
   hold before repair became -0.54 ns, on scan shift paths.
2. The tree builder reported "No paths found" for every sink and balanced
   nothing, because clk_core is defined at the port and the tree is built
   from the top branch. With clk_core defined at the branch for the build
   (the SDC read after the tree defines it at the port again), skew among
   the top's registers fell from 1.047 to 0.885 ns and their latest arrival
   from 5.353 to 5.237 ns; setup after repair went from -0.03 to +0.03 ns
   and the hold buffers from 1,519 to 784 um2.
3. Repair after detailed routing stopped with RSZ-0074 ("failed to build
   tree from global routes"): the session's last estimate was the global
   router's, whose trees no longer matched a net that diodes had changed.
   ``extract_for_repair`` (``flow/scripts/extract.tcl``) sets placement
   estimates under the extracted parasitics, and the repair then ran.

Delay of the top branch
-----------------------

The top branch is delayed until its registers' mean arrival meets the lane
flops', which is the lane pin arrival plus the lane's published latency.
Two cells went in:

.. code-block:: text

   top flops 3.894 ns, lane flops 4.416 ns, gap 0.522 ns
   top flops 4.163 ns, lane flops 4.416 ns, gap 0.253 ns
   top flops 4.447 ns, lane flops 4.416 ns, gap -0.031 ns

Routed and extracted
--------------------

The top routed with no router violation and no antenna violation, with
1,637 diodes beside the lanes' pins. From ``finish.tcl`` on that database,
one set of extracted parasitics at both corners:

.. code-block:: text

   setup, slow   clk_core +0.36 ns   clk_ring +18.22 ns   asynchronous +2.60 ns
   hold, fast    clk_core +0.05 ns   clk_ring +0.13 ns    asynchronous +0.38 ns
   clk_core  slow  registers  3300  mean 3.827 ns  insertion 4.275 ns  skew 0.468 ns
   clk_core  fast  registers  3300  mean 1.782 ns  insertion 2.073 ns  skew 0.301 ns
   hold buffers 865 um2 of 480722 um2 standard cells, 0.18%
   cells 6702788 um2 in a core of 16412228 um2, utilization 40.8%

The top's registers come out 0.6 ns earlier with extracted wires than the
placement estimate made them, and the lane pins earlier too; whether the
two still meet is for the flat timing run to show. The cell area includes
the four lanes. The flow's hold-buffer figure counts only cells whose names
start with ``hold`` at the top of the hierarchy, so it undercounts; the
hold-share check in ``scripts/targets`` counts by master and name at every
depth and gives the figure that counts.
