Release 1.2 ECO stage on the routed lane (not complete)
========================================================

The ECO stage makes the ECO lane from the base lane's routed database
(``eco/eco_stage.mk``, ``flow/eco_lane/``). These runs were made on the
lane of build b17 (runs/release_1_2_base.rst) in a folder of their own, at
4 threads, after development on a copy of release 1.1's routed lane with
two islands added by hand. No ECO lane was finished, so nothing of it is
signed off.

Mapping
-------

``flow/eco_lane/map.tcl`` finds the port stage's registers by name
(``u_record_buffer``, centre at 448.3, 513.5 um), takes the two islands
nearest them, island 24 (100.0 um away) and island 31 (108.2 um), and
reconnects 13 of their gates. Its last report:

.. code-block:: text

   spare                cell             inputs                           output
   spare_31_nand2_1     sg13g2_nand2_1   A=net5076 B=net5122              eco_accept_n
   spare_31_nor2_1      sg13g2_nor2_1    A=net5064 B=net5065              eco_beat_low_zero
   spare_31_nor2_0      sg13g2_nor2_1    A=eco_accept_n B=net5067         eco_accept_zero
   spare_24_nor2_1      sg13g2_nor2_1    A=u_corrector/history[20] B=u_corrector/history[21] eco_last_free
   spare_24_nand2_1     sg13g2_nand2_1   A=eco_accept_zero B=eco_last_free eco_accept_free_n
   spare_24_inv_1       sg13g2_inv_1     A=eco_accept_free_n              eco_accept_free
   spare_24_a21oi_0     sg13g2_a21oi_1   A1=eco_beat_low_zero A2=eco_accept_free B1=u_record_buffer/keep_next[0] eco_kept_next_n
   spare_24_inv_0       sg13g2_inv_1     A=eco_kept_next_n                eco_kept_next
   spare_31_a21oi_0     sg13g2_a21oi_1   A1=eco_beat_low_zero A2=eco_accept_free B1=u_record_buffer/expect_next[0] eco_expect_next_n
   spare_31_inv_1       sg13g2_inv_1     A=eco_expect_next_n              eco_expect_next
   spare_24_nand2_0     sg13g2_nand2_1   A=eco_beat_low_zero B=eco_accept_free eco_restart_n
   spare_24_nor2_0      sg13g2_nor2_1    A=u_record_buffer/_06016_ B=correction_busy[1] eco_start_ready
   spare_24_mux2_0      sg13g2_mux2_1    S=eco_restart_n A0=eco_start_ready A1=u_record_buffer/_00006_ eco_ready_next

   u_record_buffer/kept[0]$_DFF_PN0_ D: eco_kept_next
   u_record_buffer/expect_beat[0]$_DFF_PN0_ D: eco_expect_next
   u_record_buffer/rec_in_ready$_DFF_PN0_ D: eco_ready_next

``net5076`` is ``rec_in_valid`` after its port buffer, ``net5122`` the
ready flag's output, and ``net5064``, ``net5065`` and ``net5067`` the
header's beat bits 18 to 20 after theirs (an odb read of build b17's lane). The
ready flag's D pin takes a mux, since the flag follows the new expected
beat: after a restart it is the ready term of beat 1. The mapping has not
been proved against the patched synthesis, since no routed ECO lane exists
to run the equivalence check on.

Route
-----

``flow/eco_lane/route.tcl`` reads the mapped DEF, holds every other net as
special wiring (398 nets of the tree above the leaves, 745 leaf nets, 940
tie nets, the critical nets with a margin, 39,549 others) and routes the
ECO's 29 nets, 9 of them branches from a tap on an existing net's wire to
its new pins, on Metal1 to Metal3. Every attempt ended with faults on
Metal2 that the router could not clear. The last report kept (18:17) held
14, all inside island 24 (417.1 to 450.7 um by 430.9 to 434.7 um):

.. code-block:: text

   violation type: Short
        srcs: net:eco_start_ready net:u_corrector/mul_product\[30\]
        bbox = (420.8600, 433.7600) - (421.0600, 433.9600) on Layer Metal2
   violation type: Short
        srcs: net:eco_restart_n net:u_corrector/_03998_
        bbox = (417.9800, 432.0350) - (418.1800, 432.3250) on Layer Metal2

Later attempts with other margins ended with 12 to 58. The corrector's
Metal2 wires of the base route cross island 24 over its gates' pins, and
held as special wiring they leave the new nets no access to those pins.
A later mapping passes over every spare gate with a pin under another
net's Metal2, and its report lists 23 such gates in the six islands nearest
the port stage:

.. code-block:: text

   spare gates passed over for pins under other nets' Metal2: spare_24_xor2_0
   spare_24_mux2_0 spare_24_inv_1 spare_24_inv_0 spare_24_nor2_1 spare_24_nor2_0
   spare_31_xor2_0 spare_31_o21ai_0 spare_31_inv_0 spare_31_nor2_0 spare_31_nand2_1
   spare_30_a21oi_0 spare_30_inv_1 spare_30_inv_0 spare_30_nor2_1 spare_37_xor2_0
   spare_37_o21ai_0 spare_37_inv_1 spare_18_inv_1 spare_18_inv_0 spare_18_nor2_1
   spare_25_o21ai_0 spare_25_inv_1

Its taps on the extended nets then lie 124 to 184 um from their new pins,
and its route was still running when the session's work was landed.

Route on build b18's lane
-------------------------

Build b18's lane has build b17's layout (runs/lane_budgets.rst), so these
runs, in a folder of their own at 4 threads with ``make eco-lane`` on a copy
of that lane, continue the ones above. The scripts changed:

* ``map.tcl`` takes a spare gate only where no other net's Metal2, wire or
  via pad, comes within 0.36 um sideways or 0.45 um endwise of any Metal2
  track over any of its pin shapes, and none whose tie net has such a pin.
  It searches the eight islands nearest the port stage and builds the ORs
  as NAND2 gates of inverted terms. The first attempt had taken a gate where
  one track beside its pin was free; the router takes every instance's
  access point from one master, which lay under the corrector's wires.
* ``route.tcl`` holds an extended net's old wires on a net of their own,
  cut exactly at the tap, takes no tap on a router patch or within 0.5 um of
  a clock wire on its layer, counts a short between a branch and its own
  held wires as none, stops detailed routing at 20 iterations, and blocks
  every spare on a tie net where the route left a fault.
* ``wires.tcl`` writes held wires with shape type COREWIRE. The router reads
  a box of type NONE as a path and lengthens it by half its width at each
  end, so held wires stood 0.1 um longer than drawn.
* ``eco/eco_stage.mk`` maps and routes again, up to four times, passing
  over the spares at which the route left faults.

Seven attempts ended with one to a few faults each, at the causes above.
The last ``make eco-lane`` ended clean on its first attempt: no route
fault besides nine overlaps of a branch with its own held wires at the
taps (the splice merges them; no deck has judged them yet), no antenna
violation, and the final database, GDS and views written. Its mapping
takes 13 gates of seven islands:

.. code-block:: text

   spare              cell            inputs                                   output
   spare_31_nand2_0   sg13g2_nand2_1  net5076 (rec_in_valid), net5122 (ready)  eco_accept_n
   spare_31_nor2_1    sg13g2_nor2_1   net5064, net5065                         eco_beat_low_zero
   spare_24_nor2_1    sg13g2_nor2_1   eco_accept_n, net5067                    eco_accept_zero
   spare_30_nor2_1    sg13g2_nor2_1   history[20], history[21]                 eco_last_free
   spare_30_nand2_0   sg13g2_nand2_1  eco_accept_zero, eco_last_free           eco_accept_free_n
   spare_37_nand2_1   sg13g2_nand2_1  eco_accept_free_n on both pins           eco_accept_free
   spare_37_nand2_0   sg13g2_nand2_1  eco_beat_low_zero, eco_accept_free       eco_restart_n
   spare_25_inv_0     sg13g2_inv_1    keep_next[0]                             eco_kept_old_n
   spare_25_nand2_1   sg13g2_nand2_1  eco_kept_old_n, eco_restart_n            eco_kept_next
   spare_25_nand2_0   sg13g2_nand2_1  expect_next[0] on both pins              eco_expect_old_n
   spare_11_nand2_1   sg13g2_nand2_1  eco_expect_old_n, eco_restart_n          eco_expect_next
   spare_30_nor2_0    sg13g2_nor2_1   _06016_, correction_busy[1]              eco_start_ready
   spare_18_mux2_0    sg13g2_mux2_1   S=eco_restart_n A0=eco_start_ready A1=_00006_  eco_ready_next

   D pins moved: kept[0] to eco_kept_next, expect_beat[0] to eco_expect_next,
   rec_in_ready to eco_ready_next

Its figures (``eco_figures.txt``, ``eco_clock.txt``): no cell added,
moved, resized or removed; 33 nets rerouted (the 13 new nets, the 3 old D
nets, 9 extended nets and 8 spare tie nets), no clock net among them; nets
changed by layer Metal1 13, Via1 33, Metal2 33, Via2 32, Metal3 32, and
none on Via3, Metal4, Via4 or Metal5; published latencies 1.685 and 0.683
ns and every port-register window equal to the base lane's.

It misses setup at the slow corner in the flow's final report:
``kept[0]`` by 1.73 ns, ``expect_beat[0]`` by 1.50 ns and ``rec_in_ready``
by 1.06 ns. With the covered gates passed over, the open spares near the
port stage are few, so the chain spreads over seven islands 100 to 310 um
from the port stage, ``eco_restart_n`` and the last NAND2 each drive about
170 fF, and two extended nets get branches of 427 and 224 um. No mapping of
the open spares routed clean with shorter wires (two more attempts ended
with two shorts each where the gates crowd). The route's outcome also
varied between runs with the same inputs, where nets routed together
changed.

Cause and next steps
--------------------

The runs on build b18's lane show that choosing gates by free pin access
routes, but too far from the port stage to meet setup. The base route
treats the islands as ordinary cells, so other nets' Metal2 covers the
pins of the nearest islands, and an ECO that may not move those nets
cannot reach them. The fix left is in the base: keep Metal2 over the
islands' pins free of other nets in the base's detailed route (an
obstruction over each island's rows, with the islands' tie nets routed
inside the island), then build and sign off the base again and run the
stage on it. The lane of build b19 (runs/lane_budgets.rst), with the new
port budgets, is a new base; the stage has not been run on it.

Not done: an ECO lane that meets timing, its equivalence against the
patched synthesis, the ECO's sign-off at both levels, its flat timing and
own checks, and the cut-record test on the ECO lane's netlist.
