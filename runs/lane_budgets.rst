Lane port budgets that close across the top's wiring (builds b18 and b19)
=========================================================================

The lane's ring and scan budgets were the top's own port budgets, 18 ns
outside the lane on ``clk_ring`` and in the shift mode and 45% of 10 ns on
``clk_core``, with its resets bounded at the top's 10 ns. Where two lanes or
a lane and a top port meet over the top's wiring, the two sides' shares and
the wire then did not fit in one period: the ring hop gave each lane 21.7 ns
of a 40 ns period, and lane 3's ring exit, the scan pins and the resets left
nothing for the 4 to 5.4 mm of top wiring to the west edge. The budgets
were derived again (specification, Partition budgets), a boundary check was
written, and both levels were built and signed off again.

The boundary check
------------------

``flow/handoff/top_wires.tcl`` times every connection between a lane pin
and a top port or another lane's pin on the routed top, at the slow corner
with the top's extraction and derates, from the driving pin to the
receiving pin through the top's repeaters. It also reads the load that the
top joins to each lane output. ``flow/handoff/boundaries.py`` holds both
levels' budgets, as their sign-off configurations bind them, against the
worst wire of each group with 0.08 ns of clock offset, and each lane output's
load budget against the worst load. ``make budgets`` runs it first.

``make budget-boundaries-fails`` runs it on the example wiring of
``tests/cases/top_wires_example.txt``. On the earlier lane budgets
(``tests/cases/boundaries_18ns.toml``: ring 18 ns each way, scan 45%, shift
18 ns, resets bounded at 10 ns, every output loaded with 20 fF) it fails 21
boundaries and three loads, among them:

.. code-block:: text

   fail     ring_hop        func   clk_ring   21.700   0.050   0.080  21.700  39.700  -3.830
   fail     ring_exit       func   clk_ring   21.700   1.500   0.080  18.000  39.700  -1.580
   fail     reset_core      func   bound           -   1.500       -  10.000  10.000  -1.500
   fail     ring_out          20.0 fF  250.0 fF  u_lane3/ring_out_data[15]
   BOUNDARIES FAIL: ...

It passes on the committed budgets with the same wiring, and stops on a
wire report cut short.

Build b18: new delay budgets, loads of 20 fF
--------------------------------------------

The first budgets changed the port delays alone: ``ring_in_*`` 19 ns and
``ring_out_*`` 21 ns, scan and test pins 7.0 ns on ``clk_core`` and 20.5 ns
on ``clk_ring`` and in the shift mode, records 18.5 ns in the shift mode,
resets bounded at 7.5 ns. ``make lane-gds lane-views top-gds THREADS=8``
from an empty folder at commit ab11d0b with these SDC changes.

* Lane, 10:34 to 11:18. The layout came out as build b17's: the same cell
  area (661,944 um2), hold buffers (2,858 um2), published latencies (1.685
  and 0.683 ns), setup and hold (+0.071492 and +0.045569 ns). The paths at
  these ports are short, so no repair decision changed.
* ``signoff run signoff/hcu_lane.toml --record`` then ``--release``, each in
  its own folder: SIGNOFF PASS hcu_lane, 28 and 29 passed. The ``sdc`` check
  held the new budgets (23 of 23 items). The func ``scan_out[1]`` output had
  0.6546 ns of slack at 7.0 ns outside.
* Top, 11:22 to 12:12, routed and streamed.
* ``top_wires.tcl`` on the top of b18:

.. code-block:: text

   group ring_hop       connections   54  worst  0.0055 ns  u_lane2/ring_out_data[12] -> u_lane3/ring_in_data[12]
   group ring_exit      connections   18  worst  1.9766 ns  u_lane3/ring_out_data[5] -> ring_out_data[5]
   group scan_core_in   connections    8  worst  1.4294 ns  scan_in[10] -> u_lane2/scan_in[1]
   group scan_core_out  connections    8  worst  1.6763 ns  u_lane3/scan_out[0] -> scan_out[12]
   group scan_ring_in   connections    4  worst  1.0850 ns  scan_in[14] -> u_lane3/scan_in[2]
   group scan_ring_out  connections    4  worst  1.7816 ns  u_lane3/scan_out[2] -> scan_out[14]
   group test_controls  connections    8  worst  4.3228 ns  scan_en -> u_lane2/scan_en
   group resets         connections    8  worst  1.4942 ns  rst_core_n -> u_lane3/rst_core_n
   group records_in     connections  648  worst  0.1405 ns  rec_in0_valid -> u_lane0/rec_in_valid
   group records_out    connections  604  worst  0.2282 ns  u_lane1/rec_out_data[87] -> rec_out1_data[87]
   load records_out     pins  648  worst  0.0169 pF  u_lane0/rec_out_data[87]
   load ring_out        pins   72  worst  0.2553 pF  u_lane3/ring_out_data[2]
   load scan_out        pins   12  worst  0.2873 pF  u_lane2/scan_out[1]
   load queue_out       pins   76  worst  0.3508 pF  u_lane0/ins_index[4]

Two faults showed. ``scan_en`` reaches the lane pins through the sixth
level of the top's own scan-enable tree, 4.32 ns after the port, and
``test_mode`` 2.95 ns. Both levels hold the two pins by case analysis in
both modes, so no path through them is timed; the check now lists them as
held once it has found that case analysis in the four SDCs, and the
settling time of ``scan_en`` is written as a known weakness.

The second is the load. Every lane output was budgeted at 20 fF, as at the
top's ports, but only the record outputs see that: the ring exits, the
scan outputs and the insertion outputs drive the top's wiring directly, up
to 0.351 pF. The wire figures above start at the lane pin's arrival, which
the lane's timing view already gives at the real load, so the lane's own
timing at 20 fF left that delay uncounted. From the view of b18's lane
(``hcu_lane_slow.lib``, rising clock-to-output at the two loads):

.. code-block:: text

   ring_out_data[2]  clk_ring  1.578 ns at 20 fF  2.602 ns at 0.2553 pF
   scan_out[0]       clk_core  2.900 ns           4.063 ns at 0.2873 pF
   scan_out[1]       clk_core  3.625 ns           4.788 ns at 0.2873 pF
   ins_index[4]      clk_core  2.255 ns           3.473 ns at 0.3508 pF

About 1.0 to 1.2 ns more, which is more than the ring exit's margin
(21 - 18 - 1.977 - 0.08 = 0.943 ns) and the func scan outputs' (7.0 - 4.5 -
1.676 - 0.08 = 0.744 ns). The load budget is the same rule as the delays,
so it was derived again too: 20 fF on the record outputs, 0.35 pF on the
ring exits and scan outputs, 0.45 pF on the insertion outputs, above the
most that the routed top joins to each. That changes how the lane's flow
sizes its output drivers, so the lane was built again. Build b18's
sign-off and top were not carried further; its flat timing was stopped
before it ended.

Build b19: delay and load budgets
---------------------------------

``make lane-gds lane-views THREADS=8`` then ``make top-gds THREADS=8`` from
an empty folder, with the load budgets added (committed as 9d672c3 with
the views' load limits below).

* Lane, 12:18 to 13:02: cells 662,869 um2 (b18: 661,944), utilization
  62.1%, hold buffers 2,988 um2; flow report setup +0.17 ns, hold +0.06 ns;
  published latencies 1.687 and 0.685 ns. The larger loads made the flow
  size the output drivers up.
* ``signoff run signoff/hcu_lane.toml --record`` (a whole run, the kit's
  extra DRC decks included, drc 3 of 3 items, 1,297 s), then
  ``--release``:

.. code-block:: text

   SIGNOFF PASS hcu_lane: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS hcu_lane: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

   setup_slack_ns=0.170792 hold_slack_ns=0.056032 cell_area_um2=662869 power_mw=26.263

* First top, 13:06 to 14:00. The boundary check passed every delay
  boundary and failed every load but the records':

.. code-block:: text

   fail     ring_out         350.0 fF  435.1 fF  u_lane3/ring_out_data[12]
   fail     scan_out         350.0 fF  633.4 fF  u_lane1/scan_out[1]
   fail     queue_out        450.0 fF  614.8 fF  u_lane3/ins_index[3]

With the lane's stronger drivers the top's repair had no slew or
capacitance to mend on those nets and left them unbuffered, longer than
in build b18. A load budget needs the top's side too: the lane's views
now carry each such output's SDC load as its ``max_capacitance``
(``flow/views.tcl``), which the top's ``repair_design`` honours and the
top's sign-off checks. A trial on this top's placed database with the
new views found 24 capacitance violations, and ``repair_design`` put 24
buffers on the 40 nets and left none. The lane itself did not change;
its views were written again and the top built again.

* Second top, about 14:03 to 14:57, from its floorplan, with those views.
  Flow report: setup +0.45 ns (``clk_core``), hold +0.04 ns at the fast
  corner.
* ``make budget-boundaries`` on it:

.. code-block:: text

   group ring_hop       connections   54  worst  0.0056 ns  u_lane2/ring_out_first -> u_lane3/ring_in_first
   group ring_exit      connections   18  worst  1.8570 ns  u_lane3/ring_out_data[6] -> ring_out_data[6]
   group scan_core_in   connections    8  worst  1.0915 ns  scan_in[12] -> u_lane3/scan_in[0]
   group scan_core_out  connections    8  worst  1.2776 ns  u_lane3/scan_out[0] -> scan_out[12]
   group scan_ring_in   connections    4  worst  1.3822 ns  scan_in[14] -> u_lane3/scan_in[2]
   group scan_ring_out  connections    4  worst  1.1768 ns  u_lane2/scan_out[2] -> scan_out[11]
   group test_controls  connections    8  worst  4.5375 ns  scan_en -> u_lane1/scan_en
   group resets         connections    8  worst  1.8202 ns  rst_core_n -> u_lane3/rst_core_n
   group records_in     connections  648  worst  0.1454 ns  rec_in0_valid -> u_lane0/rec_in_valid
   group records_out    connections  604  worst  0.2332 ns  u_lane0/rec_out_data[24] -> rec_out0_data[24]
   slew scan_core_in    worst  0.5102 ns  at u_lane3/scan_in[1]
   slew scan_ring_in    worst  1.3043 ns  at u_lane3/scan_in[2]
   slew resets          worst  1.3986 ns  at u_lane3/rst_ring_n
   load records_out     pins  648  worst  0.0190 pF  u_lane0/rec_out_data[24]
   load ring_out        pins   72  worst  0.0642 pF  u_lane3/ring_out_data[11]
   load scan_out        pins   12  worst  0.2383 pF  u_lane0/scan_out[2]
   load queue_out       pins   76  worst  0.3567 pF  u_lane0/ins_index[8]

   verdict  boundary        mode   clock      used A    wire  offset  used B   limit  margin
   pass     records_in      func   clk_core    4.500   0.145   0.080   4.700   9.700   0.275
   pass     records_out     func   clk_core    4.700   0.233   0.080   4.500   9.700   0.187
   pass     ring_hop        func   clk_ring   18.700   0.006   0.080  20.700  39.700   0.214
   pass     ring_exit       func   clk_ring   18.700   1.857   0.080  18.000  39.700   1.063
   pass     scan_core_in    func   clk_core    4.500   1.091   0.080   2.700   9.700   1.329
   pass     scan_core_out   func   clk_core    2.700   1.278   0.080   4.500   9.700   1.142
   pass     scan_ring_in    func   clk_ring   18.000   1.382   0.080  19.200  39.700   1.038
   pass     scan_ring_out   func   clk_ring   19.200   1.177   0.080  18.000  39.700   1.243
   held     scan_en         func   case analysis at both levels, no path timed (test_controls: 4.537 ns)
   held     test_mode       func   case analysis at both levels, no path timed (test_controls: 4.537 ns)
   pass     reset_core      func   bound           -   1.820       -   7.500  10.000   0.680
   pass     reset_ring      func   bound           -   1.820       -   7.500  10.000   0.680
   pass     reset_core      shift  clk_core   18.000   1.820   0.080  19.200  39.700   0.600
   pass     records_out       20.0 fF   19.0 fF  u_lane0/rec_out_data[24]
   pass     ring_out         350.0 fF   64.2 fF  u_lane3/ring_out_data[11]
   pass     scan_out         350.0 fF  238.3 fF  u_lane0/scan_out[2]
   pass     queue_out        450.0 fF  356.7 fF  u_lane0/ins_index[8]
   BOUNDARIES PASS: 20 fit, 4 held, 6 timed by the top's sign-off, 4 load budgets cover the top's loads

The shift mode's delay boundaries give the same margins as the func
mode's, but for the resets (0.600 ns). The smallest margins are the
record outputs (0.187 ns) and the ring hop (0.214 ns). The reset group
shares one worst wire, from ``rst_core_n``, for both resets.

* ``signoff run signoff/dinant_hcu.toml --release`` in its own folder
  (its record check compares with runs/signoff.csv, within 2%):

.. code-block:: text

   SIGNOFF PASS dinant_hcu: 31 passed; not applicable: frozen, rebuilt, faults
   figures: ... cell_area_um2=4.3971e+05 power_mw=120.79 setup_slack_ns=0.44849 hold_slack_ns=0.037295 ...

* ``make flat-timing`` (``FLAT TIMING PASS``): setup +0.1712 ns and hold
  +0.1218 ns at the slow corner, hold +0.0373 ns at the fast corner, in both
  modes. ``clk_core``: insertion 4.1078 ns, skew 0.4889 ns, port-register
  spread 0.2155 ns, lane pins 0.0126 ns; ``clk_ring``: 2.8244, 0.2023,
  0.1397 and 0.0563 ns.
* ``make -k target-checks``: scan shift through 3 and 15 chains, hold
  share 0.66% flat and 0.63% in the lane, lane utilization 62.1%, channels
  40.32 um, spare islands at both levels (lane 55 islands, 8,896 um2, 1.34%,
  every register within 108.9 um; top 37, 5,973 um2, 1.39%, within
  212.0 um): all pass.
* ``make budgets`` with this run's reports, then ``make handoff``.

Figures against build b17, the release 1.2 base before these budgets
(runs/release_1_2_base.rst):

.. list-table::
   :header-rows: 1

   * - Figure
     - Build b17
     - Build b19
     - Cause
   * - Lane cells
     - 661,944 um2
     - 662,869 um2
     - output drivers sized for 0.35 and 0.45 pF
   * - Lane setup, hold (sign-off)
     - +0.071492, +0.045569 ns
     - +0.170792, +0.056032 ns
     - a different route of the same netlist
   * - Lane power
     - 26.165 mW
     - 26.263 mW
     - larger output drivers
   * - Lane published latency
     - 1.685, 0.683 ns
     - 1.687, 0.685 ns
     -
   * - Top cells, power
     - 440,413 um2, 120.39 mW
     - 439,713 um2, 120.79 mW
     - the top's own build; 40 lane outputs now buffered by the top
   * - Top setup, hold (sign-off)
     - +0.367809, +0.081592 ns
     - +0.448488, +0.037295 ns
     -
   * - Flat setup, hold
     - +0.0715, +0.0456 ns
     - +0.1712, +0.0373 ns
     -

Not done here: the kit's extra DRC decks on the top's GDS of build b19
(the lane's passed in its record run), the four-state check (the RTL and
benches are unchanged; CI runs it on every commit), and the ECO stage on
this base (runs/eco_stage.rst).
