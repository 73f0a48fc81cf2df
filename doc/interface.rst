Dinant-HCU interface
====================

This document gives what is seen at the ports of both levels and in the ring
registers, fully enough to verify the design from. The partition is
``hcu_lane`` and the top level is ``dinant_hcu``. Every figure that a
testbench needs is given here once.

Ports
-----

The tables list every port of both levels. The clock is the one whose
registers launch or capture the port. The value in reset is the one that an
output holds while the reset of its clock domain is asserted and until its
synchronizer releases it. An output marked "not reset" holds whatever its
register last took, and no valid flag qualifies it then. The budget is the
delay outside the level in the func mode, as maximum and minimum, counted
from the mean clock arrival at the level's registers (Port timing below).

.. list-table:: ``hcu_lane``
   :header-rows: 1
   :widths: 22 6 6 14 18 20 14

   * - Port
     - Width
     - Dir
     - Clock
     - In reset
     - Protocol
     - Budget, func
   * - ``clk_core``
     - 1
     - in
     -
     -
     - clock, 10 ns in func, 40 ns in shift
     -
   * - ``clk_ring``
     - 1
     - in
     -
     -
     - clock, 40 ns, asynchronous to ``clk_core``
     -
   * - ``rst_core_n``
     - 1
     - in
     - asynchronous
     -
     - Resets, released on ``clk_core``
     - 10 ns, no hold check
   * - ``rst_ring_n``
     - 1
     - in
     - asynchronous
     -
     - Resets, released on ``clk_ring``
     - 10 ns, no hold check
   * - ``scan_en``
     - 1
     - in
     - ``clk_core``
     -
     - 0 in func, 1 in shift
     - 4.5 / 0 ns
   * - ``test_mode``
     - 1
     - in
     - ``clk_core``
     -
     - 0 in func, 1 in shift
     - 4.5 / 0 ns
   * - ``scan_in[2:0]``
     - 3
     - in
     - bits 1:0 ``clk_core``, bit 2 ``clk_ring``
     -
     - Scan
     - 4.5 / 0 ns on bits 1:0, 18 / 0 ns on bit 2
   * - ``scan_out[2:0]``
     - 3
     - out
     - bits 1:0 ``clk_core``, bit 2 ``clk_ring``
     - not reset
     - Scan
     - 4.5 / 0 ns on bits 1:0, 18 / 0 ns on bit 2
   * - ``rec_in_valid``
     - 1
     - in
     - ``clk_core``
     -
     - Record in
     - 5.0 / 0 ns
   * - ``rec_in_ready``
     - 1
     - out
     - ``clk_core``
     - 0, and 0 until the configuration is fetched
     - Record in
     - 5.0 / 0 ns
   * - ``rec_in_data[127:0]``
     - 128
     - in
     - ``clk_core``
     -
     - Record in
     - 5.0 / 0 ns
   * - ``rec_in_header[31:0]``
     - 32
     - in
     - ``clk_core``
     -
     - Record in, bits 31:21 ignored
     - 5.0 / 0 ns
   * - ``rec_out_valid``
     - 1
     - out
     - ``clk_core``
     - 0
     - Record out
     - 5.0 / 0 ns
   * - ``rec_out_ready``
     - 1
     - in
     - ``clk_core``
     -
     - Record out
     - 5.0 / 0 ns
   * - ``rec_out_data[127:0]``
     - 128
     - out
     - ``clk_core``
     - not reset
     - Record out
     - 5.0 / 0 ns
   * - ``rec_out_header[31:0]``
     - 32
     - out
     - ``clk_core``
     - bits 31:21 0, bits 20:18 4, bits 17:0 not reset
     - Record out
     - 5.0 / 0 ns
   * - ``ins_valid``
     - 1
     - out
     - ``clk_core``
     - 0
     - Insertion and block time
     - 7.0 / 0 ns
   * - ``ins_ready``
     - 1
     - in
     - ``clk_core``
     -
     - Insertion and block time
     - 7.0 / 0 ns
   * - ``ins_index[13:0]``
     - 14
     - out
     - ``clk_core``
     - not reset
     - Insertion and block time
     - 7.0 / 0 ns
   * - ``ins_level[3:0]``
     - 4
     - out
     - ``clk_core``
     - not reset
     - Insertion and block time
     - 7.0 / 0 ns
   * - ``block_time[15:0]``
     - 16
     - in
     - ``clk_core``
     -
     - Insertion and block time, changes only between block steps
     - 7.0 / 0 ns
   * - ``ring_in_valid``
     - 1
     - in
     - ``clk_ring``
     -
     - Ring
     - 18 / 0 ns
   * - ``ring_in_first``
     - 1
     - in
     - ``clk_ring``
     -
     - Ring
     - 18 / 0 ns
   * - ``ring_in_data[15:0]``
     - 16
     - in
     - ``clk_ring``
     -
     - Ring
     - 18 / 0 ns
   * - ``ring_out_valid``
     - 1
     - out
     - ``clk_ring``
     - 0
     - Ring
     - 18 / 0 ns
   * - ``ring_out_first``
     - 1
     - out
     - ``clk_ring``
     - 0
     - Ring
     - 18 / 0 ns
   * - ``ring_out_data[15:0]``
     - 16
     - out
     - ``clk_ring``
     - not reset
     - Ring
     - 18 / 0 ns

In the top's table, n is the lane number, 0 to 3, so each ``rec_*`` row
stands for four ports.

.. list-table:: ``dinant_hcu``
   :header-rows: 1
   :widths: 22 6 6 14 18 20 14

   * - Port
     - Width
     - Dir
     - Clock
     - In reset
     - Protocol
     - Budget, func
   * - ``clk_core``
     - 1
     - in
     -
     -
     - clock, 10 ns in func, 40 ns in shift
     -
   * - ``clk_ring``
     - 1
     - in
     -
     -
     - clock, 40 ns, asynchronous to ``clk_core``
     -
   * - ``rst_core_n``
     - 1
     - in
     - asynchronous
     -
     - Resets, released on ``clk_core``
     - 10 ns, no hold check
   * - ``rst_ring_n``
     - 1
     - in
     - asynchronous
     -
     - Resets, released on ``clk_ring``
     - 10 ns, no hold check
   * - ``scan_en``
     - 1
     - in
     - ``clk_core``
     -
     - 0 in func, 1 in shift
     - 4.5 / 0 ns
   * - ``test_mode``
     - 1
     - in
     - ``clk_core``
     -
     - 0 in func, 1 in shift
     - 4.5 / 0 ns
   * - ``scan_in[14:0]``
     - 15
     - in
     - bits 2, 5, 8, 11 and 14 ``clk_ring``, the others ``clk_core``
     -
     - Scan
     - 4.5 / 0 ns on ``clk_core`` bits, 18 / 0 ns on ``clk_ring`` bits
   * - ``scan_out[14:0]``
     - 15
     - out
     - bits 2, 5, 8, 11 and 14 ``clk_ring``, the others ``clk_core``
     - not reset
     - Scan
     - 4.5 / 0 ns on ``clk_core`` bits, 18 / 0 ns on ``clk_ring`` bits
   * - ``rec_in{n}_valid``
     - 1
     - in
     - ``clk_core``
     -
     - Record in
     - 4.5 / 0 ns
   * - ``rec_in{n}_ready``
     - 1
     - out
     - ``clk_core``
     - 0, and 0 until the configuration is fetched
     - Record in
     - 4.5 / 0 ns
   * - ``rec_in{n}_data[127:0]``
     - 128
     - in
     - ``clk_core``
     -
     - Record in
     - 4.5 / 0 ns
   * - ``rec_in{n}_header[31:0]``
     - 32
     - in
     - ``clk_core``
     -
     - Record in, bits 31:21 ignored
     - 4.5 / 0 ns
   * - ``rec_out{n}_valid``
     - 1
     - out
     - ``clk_core``
     - 0
     - Record out
     - 4.5 / 0 ns
   * - ``rec_out{n}_ready``
     - 1
     - in
     - ``clk_core``
     -
     - Record out
     - 4.5 / 0 ns
   * - ``rec_out{n}_data[127:0]``
     - 128
     - out
     - ``clk_core``
     - not reset
     - Record out
     - 4.5 / 0 ns
   * - ``rec_out{n}_header[31:0]``
     - 32
     - out
     - ``clk_core``
     - bits 31:21 0 (tied at the top), bits 20:18 4, bits 17:0 not reset
     - Record out
     - 4.5 / 0 ns
   * - ``issue_valid``
     - 1
     - out
     - ``clk_core``
     - 0
     - Issue stream
     - 5.0 / 0 ns
   * - ``issue_ready``
     - 1
     - in
     - ``clk_core``
     -
     - Issue stream
     - 5.0 / 0 ns
   * - ``issue_data[15:0]``
     - 16
     - out
     - ``clk_core``
     - 0
     - Issue stream
     - 5.0 / 0 ns
   * - ``ring_in_valid``
     - 1
     - in
     - ``clk_ring``
     -
     - Ring
     - 18 / 0 ns
   * - ``ring_in_first``
     - 1
     - in
     - ``clk_ring``
     -
     - Ring
     - 18 / 0 ns
   * - ``ring_in_data[15:0]``
     - 16
     - in
     - ``clk_ring``
     -
     - Ring
     - 18 / 0 ns
   * - ``ring_out_valid``
     - 1
     - out
     - ``clk_ring``
     - 0
     - Ring
     - 18 / 0 ns
   * - ``ring_out_first``
     - 1
     - out
     - ``clk_ring``
     - 0
     - Ring
     - 18 / 0 ns
   * - ``ring_out_data[15:0]``
     - 16
     - out
     - ``clk_ring``
     - not reset
     - Ring
     - 18 / 0 ns

The top drives ``clk_core``, ``clk_ring``, both resets, ``scan_en`` and
``test_mode`` of every lane straight from its own ports. The top's record
ports of lane n are lane n's record ports, and its ring output is lane 3's.
Lane n uses top ``scan_in[3n+5:3n+3]`` and ``scan_out[3n+5:3n+3]``, and the
top's own chains use bits 2 to 0. In the RTL ``scan_out`` is driven low and
``scan_in`` is unused, since the chains are stitched after placement.

Port timing
~~~~~~~~~~~

Budgets count from the mean clock arrival at the level's registers, not
from the clock port (Dinant-HCU specification, Budgets), so a neighbour whose
registers are clocked at that mean time has the whole budget. In the func
mode ``clk_core`` has a 10 ns period and ``clk_ring`` 40 ns, and ``scan_en``
and ``test_mode`` are held at 0. In the shift mode both clocks have a 40 ns
period, ``scan_en`` and ``test_mode`` are held at 1, and every port but the
clocks has 18 ns outside the level, on ``clk_ring`` for the ring ports, the
``clk_ring`` scan bits and ``rst_ring_n``, and on ``clk_core`` for all
others. Minimum delays are 0 ns in both modes.

Every input is driven by an ``sg13g2_buf_2`` and every output drives 20 fF.
Setup uncertainty is 0.3 ns and hold uncertainty 0.05 ns, with 5% early and
late derates on cells and nets. In the func mode a reset input is timed
only as a maximum delay of 10 ns to its synchronizers, with no hold check.
Paths between ``clk_core`` and ``clk_ring`` inside a level are bounded by
10 ns and have no hold check.

Record streams
--------------

Every stream is a valid/ready stream. A beat is transferred on a rising edge
of ``clk_core`` at which both ``valid`` and ``ready`` are high. Once ``valid``
is high, the sender holds it and the data and header unchanged until the beat
is transferred. ``ready`` may change at any time and may wait for ``valid``.
No port is ready, and no output is valid, while the logic behind it is in
reset or is fetching its configuration after a reset.

Record in (six beats)
~~~~~~~~~~~~~~~~~~~~~

Lane ports ``rec_in_valid``, ``rec_in_ready``, ``rec_in_data[127:0]`` and
``rec_in_header[31:0]``. At the top the same ports carry the lane number
(``rec_in0_valid`` to ``rec_in3_valid`` and so on).

.. list-table::
   :header-rows: 1

   * - Beat
     - ``data[63:0]``
     - ``data[127:64]``
   * - 0
     - predicted position x
     - predicted position y
   * - 1
     - predicted position z
     - predicted velocity x
   * - 2
     - predicted velocity y
     - predicted velocity z

Positions and velocities are 64-bit two's complement fixed-point numbers.
Beats 3 to 5 carry twelve FP32 words, four a beat, word ``k`` at beat
``3 + k / 4`` and bits ``32 (k mod 4) + 31`` to ``32 (k mod 4)``.

.. list-table::
   :header-rows: 1

   * - Words
     - Quantity
   * - 0, 1, 2
     - old acceleration a0 (x, y, z)
   * - 3, 4, 5
     - old jerk j0 (x, y, z)
   * - 6, 7, 8
     - new acceleration a1 (x, y, z)
   * - 9, 10, 11
     - new jerk j1 (x, y, z)

The old values are those of the particle's previous correction, and the new
ones come from the force pipeline at the current block time.

.. list-table:: Record header (every beat, in and out)
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 13:0
     - ``index``
     - particle index, equal on every beat of one record
   * - 17:14
     - ``level``
     - level of the step. Input: the current level L on every beat.
       Output: L on beats 0 to 3 and the new level on beat 4.
   * - 20:18
     - ``beat``
     - beat number, 0 to 5 in, 0 to 4 out
   * - 31:21
     - reserved
     - ignored on input, zero on output

The lane assembles a record from a beat with ``beat`` equal to 0 and the
five beats that follow. A beat that arrives while the lane waits for beat 0,
or whose beat number is not the one expected, is accepted and dropped, and
the lane waits for beat 0 again. A record cut by a reset on either side is
therefore lost whole, and the stream can never stay misaligned.

Record out (five beats)
~~~~~~~~~~~~~~~~~~~~~~~

Lane ports ``rec_out_valid``, ``rec_out_ready``, ``rec_out_data[127:0]`` and
``rec_out_header[31:0]``.

.. list-table::
   :header-rows: 1

   * - Beat
     - ``data[63:0]``
     - ``data[127:64]``
   * - 0
     - corrected position x
     - corrected position y
   * - 1
     - corrected position z
     - corrected velocity x
   * - 2
     - corrected velocity y
     - corrected velocity z
   * - 3
     - a1 x (31:0), a1 y (63:32)
     - a1 z (95:64), j1 x (127:96)
   * - 4
     - j1 y (31:0), j1 z (63:32)
     - zero

Beats 3 and 4 return a1 and j1 exactly as received. Records leave a lane in
the order in which they arrived. The new level is valid only on beat 4.

Record contexts
~~~~~~~~~~~~~~~

Inside a lane, a record's position and velocity are held in a context from
its beat 0 until its fourth output beat has left, and are corrected there in
place (Dinant-HCU specification, Record contexts and tails). Arriving beats
and the corrections of earlier records meet on the context words, with the
outcome below. A testbench sees it at the record ports only.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - An input beat would be written into a word position in the cycle in
       which the correction of an earlier record writes the same word
       position
     - The correction write goes first. ``rec_in_ready`` is low for that
       beat, which waits at the port and is neither lost nor changed.
   * - The correction reads a context word and writes it back
     - The word is read one cycle before it is written, from the record's
       own context, which no input beat writes while the record holds it.
       The corrected values are those of Arithmetic, Corrector, whatever
       the records before and after it carry.

Insertion and block time (lane south edge)
------------------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``ins_valid``
     - out
     - an insertion request is held
   * - ``ins_ready``
     - in
     - the queue takes the request
   * - ``ins_index[13:0]``
     - out
     - particle index
   * - ``ins_level[3:0]``
     - out
     - new level
   * - ``block_time[15:0]``
     - in
     - current block time in unit steps

Both ends register these ports. The lane raises ``ins_valid`` in the cycle
after the fifth output beat is accepted, and presents the fifth beat only
while no insertion request of its own is waiting. ``ins_ready`` is one
registered signal shared by all four lanes. The requests taken at one edge
form a batch, filed in lane order 0 to 3. With ``ins_ready`` high the order
of filing is therefore the order in which the fifth beats were accepted.
Requests that wait while ``ins_ready`` is low are taken together when it
rises, as one batch in lane order.
``block_time`` changes only between block steps, when no particle is in any
lane, so the lane may sample it at any time during a record.

The lane latency is counted from the cycle in which the last input beat of a
record is accepted to the first cycle in which ``ins_valid`` is high for it,
with ``rec_out_ready`` and ``ins_ready`` held high and the lane otherwise
idle. It is at most 40 cycles. Back to back, the lane accepts a new record
every 12 cycles (8 with three FP32 adders).

Issue stream (top north edge)
-----------------------------

``issue_valid``, ``issue_ready`` and ``issue_data[15:0]`` follow the stream
rules above. Bits 13:0 carry a particle index, bit 14 marks the first index
of a block step and bit 15 the last. A step with one particle has both bits
set. With ``issue_ready`` high the queue issues one index per cycle within a
step.

Arithmetic
----------

FP32 rules
~~~~~~~~~~

FP32 values follow the IEEE 754 binary32 layout. Each sum and product is
rounded to 24 significant bits, to nearest with ties to even, as if the
exponent range were unbounded. A rounded result below 2^-126 in magnitude
then becomes zero of its sign, and one of 2^128 or more becomes infinity of
its sign. An exact zero sum is +0. Subnormal inputs are read as zero.
Infinity and NaN inputs are outside the specification, and so is a record
whose corrector or criterion operations overflow to infinity (for example
accelerations near 2^127). The outputs for such a record are not specified.
An ``ETA`` of zero or below 2^-126 counts as zero, and the quotient of the
criterion is then zero, which lowers the level. ``scale(x, k)``
multiplies by 2^k by adding to the exponent, with the same flushing to zero
and infinity, and returns a zero unchanged.

Corrector
~~~~~~~~~

Let L be the record's level, ``STEP_EXP``, ``POS_SCALE`` and ``VEL_SCALE`` the
lane registers below, and ``e = STEP_EXP + L`` the exponent of the step
``dt = 2^e``. For each axis, in this order of operations:

.. code-block:: text

   J0 = scale(j0, e)                 J1 = scale(j1, e)
   A  = a0 - a1                      u  = J0 + J1
   w  = scale(A, 1) + u              d  = J1 - J0
   C  = w * 6.0                      S1 = d + scale(C, -1)
   px = S1 * K24                     qx = C * K30
   pv = S1 * K6                      qv = scale(C, -3)
   x1 = xp + fix(px, 2e + POS_SCALE) - fix(qx, 2e + POS_SCALE)
   v1 = vp + fix(pv, e + VEL_SCALE) - fix(qv, e + VEL_SCALE)

``K24``, ``K30`` and ``K6`` are the FP32 words 0x3D2AAAAB, 0x3D088889 and
0x3E2AAAAB (1/24, 1/30 and 1/6 rounded). ``fix(f, s)`` is ``f 2^s`` truncated
toward zero to an integer, saturated to plus or minus (2^63 - 1). The 64-bit
sums wrap modulo 2^64. C is the crackle times dt^3 and S1 the snap at the end
of the step times dt^2.

Step criterion
~~~~~~~~~~~~~~

The criterion uses a narrow format of its own. A narrow value is zero or
``m 2^x`` with ``m = 1.f`` and ``f`` 16 bits, ``x`` a signed integer. Values are
never negative. Each operation below truncates toward zero.

.. list-table::
   :header-rows: 1

   * - Operation
     - Result, with M = m 2^16 as an integer
   * - ``narrow(v)``
     - zero if the FP32 exponent field is 0, else M = 2^16 + (fraction >> 7)
       and x = exponent - 127. The sign is dropped.
   * - ``mul(a, b)``
     - zero if either is zero. P = Ma Mb. If P >= 2^33, M = P >> 17 and
       x = xa + xb + 1, else M = P >> 16 and x = xa + xb.
   * - ``add(a, b)``
     - the other if either is zero. With a the larger (larger x, or equal x
       and larger M): S = Ma + (Mb >> (xa - xb)), a shift of 17 or more
       giving 0. If S >= 2^17, M = S >> 1 and x = xa + 1, else M = S and
       x = xa.
   * - ``sqrt(a)``
     - zero for zero. If xa is odd, R = 2 Ma and y = xa - 1, else R = Ma and
       y = xa. M = floor(sqrt(R 2^16)) and x = y / 2.
   * - ``div(a, b)``
     - b is never zero. If Ma >= Mb, M = floor(Ma 2^16 / Mb) and
       x = xa - xb, else M = floor(Ma 2^17 / Mb) and x = xa - xb - 1.

The criterion runs on a1, J1, S1 and C of the corrector above:

1. ``mag2(v) = add(add(mul(vx, vx), mul(vy, vy)), mul(vz, vz))`` with every
   component taken through ``narrow``, for a1, J1, S1 and C, giving a2, j2,
   s2 and c2.
2. E is the largest exponent among the non-zero ones of a2, j2, s2 and c2,
   and E is subtracted from each non-zero exponent. This is exact and keeps
   every later exponent within 12 bits.
3. ``num = add(sqrt(mul(a2, s2)), j2)`` and
   ``den = add(sqrt(mul(j2, c2)), s2)``.
4. A zero ``den`` (``num`` zero or not) gives a target of plus infinity. A
   zero ``num`` over a non-zero ``den`` gives minus infinity. Otherwise
   ``q = div(mul(narrow(ETA), num), den)`` and the target level is
   ``L + floor(xq / 2)``.

``q`` is dt_new^2 / dt^2 of the criterion, so ``floor(xq / 2)`` is the number
of levels by which the largest power-of-two step at or below dt_new differs
from dt.

Level rules
~~~~~~~~~~~

With ``LEVEL_MIN`` and ``LEVEL_MAX`` the lane registers below and T the
block time:

1. ``t = min(max(target, LEVEL_MIN), LEVEL_MAX)``. If ``LEVEL_MIN`` exceeds
   ``LEVEL_MAX``, ``LEVEL_MAX`` wins.
2. If ``t < L`` the new level is ``L - 1``.
3. If ``t > L`` and T is a multiple of 2^(L+1), the new level is ``L + 1``.
4. Otherwise the level is kept.

A particle outside the limits therefore moves back by one level each update.

Time-bin queue
--------------

Levels are 0 to 15, and a level L step is 2^L unit steps. At block time T the
due levels are the non-empty levels for which T is a multiple of 2^L. Every
particle is in exactly one level list.

Filling
~~~~~~~

A fill empties every list and files particles 0 to N - 1 in level
``FILL_LEVEL`` in index order, where N is ``FILL_COUNT``. It sets T to 0 and
runs only while the queue is stopped. It takes about one cycle a particle.
A fill uses ``FILL_COUNT`` and ``FILL_LEVEL`` as the core holds them when it
runs, and a commit without ``FILL`` made while it waits changes them but does
not cancel it. A fill clears no counter (``STEPS``, ``ISSUED``, ``INSERTED``
and the lane counters).

Block steps
~~~~~~~~~~~

While ``RUN`` is set, a step starts at block time T by detaching the due
levels. The queue then issues their particles: levels in ascending order,
and each level in the order in which its particles were inserted (fill order
after a fill). Insertions made during a step go into fresh lists. The step
ends when its last index has been issued and every issued particle has been
filed again. The block time then moves to the next multiple of 2^Lmin after
T, Lmin being the lowest non-empty level. The next step starts once every
bank write has completed. Clearing ``RUN`` stops the queue at the end of the
current step. No step starts after a core reset until a fill has completed.
A fill requested during a step runs after that step ends and before any
further step, and with ``RUN`` still set the steps then continue from T = 0.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Several lanes insert in one cycle, into one level or several
     - All are taken in that cycle as one batch and filed one a cycle in
       lane order 0 to 3. Within a level they are issued in that order.
   * - An insertion write and a walk read on one bank in one cycle
     - The read goes first. The write waits in the write buffer. Neither is
       lost, and no read ever needs data that is still buffered.
   * - The batch buffer holds four batches (for example while a full write
       buffer holds the filer)
     - ``ins_ready`` falls for all four lanes together. Waiting requests
       are taken together when it rises, as one batch in lane order.
   * - The write buffer is full while the walk reads in every cycle
     - The walk waits one cycle so that the oldest write gets its bank. A
       level kept in one bank is then issued at about one index every 1.5
       cycles, and insertions keep their rate.
   * - ``issue_ready`` low during a walk
     - The walk stops. The indices already read are held and none is lost
       or repeated.
   * - A particle's output record held back by ``rec_out_ready``
     - It is not inserted, so the step cannot end and no index is issued
       again while its record is in a lane.
   * - A ring write while particles are in flight
     - Nothing changes until ``COMMIT`` is written. The lanes then apply the
       new set at the next change of ``block_time``, so every particle of a
       block step uses one set. The top applies its set at once.

Ring
----

The ring is a 16-bit slotted ring on ``clk_ring``, with no back pressure. It
enters the top on the west edge (``ring_in_valid``, ``ring_in_first``,
``ring_in_data[15:0]``), passes the top node and then lanes 0 to 3, and
leaves on the west edge (``ring_out_*``). A lane has the same ports on its
south edge. Each node delays the ring by one ``clk_ring`` cycle.

A packet is three words on consecutive cycles: a command word with
``first`` high, then the data bits 15:0 and the data bits 31:16, each with
``first`` low. ``ring_in_first`` and ``ring_in_data`` are ignored while
``ring_in_valid`` is low.

.. list-table:: Command word
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 15:12
     - ``hop``
     - A node takes the packet when ``hop`` is 0. Every node decrements
       ``hop`` (modulo 16) in each command word that it passes on. The top
       node is hop 0 and lane n is hop n + 1.
   * - 11
     - ``all``
     - Every lane node takes the packet, whatever its hop. The top node
       ignores the bit and takes the packet only when ``hop`` is 0, so an
       ``all`` write must carry a ``hop`` other than 0. Only writes may use
       it.
   * - 10
     - ``write``
     - 1 for a write, 0 for a read
   * - 9:8
     - reserved
     - zero
   * - 7:0
     - ``address``
     - register address

A node that takes a write loads the register from the two data words. A
node that takes a read replaces the two data words with the register's
value. Everything else passes unchanged. Reads of an unused address return
zero, and writes to one are ignored. A register holds only the bits that
its row in the tables below gives. Other bits of a write are ignored and
read as zero, and a signed field reads back without sign extension.
After a reset a node ignores words
until it sees ``first`` high, so a packet cut by a reset is lost whole. A
node in reset drives ``ring_out_valid`` low.

A packet can also lose its last words, so that a word with ``first`` high or
a cycle with ``ring_in_valid`` low comes where a data word is due. A node
loads a register only when the command word of a write is followed by both
data words on the next two cycles. A write that is cut short therefore
changes no register, and a cut ``COMMIT`` sends nothing. A node that takes a
read that is cut short after its first data word replaces that word with
bits 15:0 of the register. Every node passes the words of a cut packet on
as it would those of a whole one, with ``hop`` decremented, and serves a
packet that starts in the next cycle as usual.

.. list-table:: Packets cut short, as a node that takes them handles them
   :header-rows: 1

   * - Words that arrive
     - Write
     - Read
   * - command, data bits 15:0, then ``first`` high or ``ring_in_valid``
       low
     - no register changes
     - bits 15:0 of the register in place of the data word
   * - command, then ``first`` high or ``ring_in_valid`` low
     - no register changes
     - nothing replaced

Lane registers
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - ``ETA``
     - read, write
     - 0x3C23D70A
     - accuracy parameter, FP32 (0.01)
   * - 0x01
     - ``LEVEL_MIN``
     - read, write
     - 0
     - bits 3:0, lowest level
   * - 0x02
     - ``LEVEL_MAX``
     - read, write
     - 15
     - bits 3:0, highest level
   * - 0x03
     - ``POS_SCALE``
     - read, write
     - 32
     - bits 7:0, signed, position unit is 2^-POS_SCALE
   * - 0x04
     - ``VEL_SCALE``
     - read, write
     - 32
     - bits 7:0, signed, velocity unit is 2^-VEL_SCALE
   * - 0x05
     - ``STEP_EXP``
     - read, write
     - -16 (0xF0)
     - bits 7:0, signed, a level 0 step is 2^STEP_EXP
   * - 0x0F
     - ``COMMIT``
     - write, reads return zero
     - none
     - sends the set 0x00 to 0x05 to the core
   * - 0x10
     - ``PARTICLES``
     - read
     - 0
     - insertion requests accepted, modulo 2^32
   * - 0x11
     - ``RAISED``
     - read
     - 0
     - particles whose level rose
   * - 0x12
     - ``LOWERED``
     - read
     - 0
     - particles whose level fell

Top registers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - ``CONTROL``
     - read, write
     - 0
     - bit 0 ``RUN``, bit 1 ``FILL``. A commit with ``FILL`` set starts one
       fill, and ``FILL`` then clears on the ring side.
   * - 0x01
     - ``FILL_COUNT``
     - read, write
     - 0
     - bits 14:0, particles to file, 0 to 16384. A larger value files
       16384.
   * - 0x02
     - ``FILL_LEVEL``
     - read, write
     - 0
     - bits 3:0
   * - 0x0F
     - ``COMMIT``
     - write, reads return zero
     - none
     - sends the set 0x00 to 0x02 to the core
   * - 0x10
     - ``BLOCK_TIME``
     - read
     - 0
     - bits 15:0 block time, bit 16 a step is running, bit 17 a fill is
       pending or running
   * - 0x11
     - ``STEPS``
     - read
     - 0
     - block steps completed
   * - 0x12
     - ``ISSUED``
     - read
     - 0
     - indices issued
   * - 0x13
     - ``INSERTED``
     - read
     - 0
     - particles filed from the lanes (fill entries not counted)
   * - 0x20 to 0x2F
     - ``POPULATION``
     - read
     - 0
     - particles in level 0 to 15, counted from filing until the cycle after
       their issue. Requests taken but not yet filed are not counted.

Configuration and counter transfer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Ring writes change only the ring-side registers. ``COMMIT`` copies the whole
set into transfer registers, which have no reset and are loaded only while
the handshake is idle, and raises a request that the core takes through a
synchronizer with a four-phase acknowledge. A reset of the ring side drops
the request but leaves the transfer registers stable, so the core never
takes a mixture of sets. Counters reach ``clk_ring`` the same way, from
snapshot registers in the core that are loaded only while their handshake is
idle. Ring reads of counters return the last snapshot.
A commit that meets a busy handshake waits, and then sends the
ring-side registers as they are when the handshake is free, including writes
made in the meantime. At the rated clocks a commit reaches the core within
10 ``clk_ring`` cycles of its last word, and a counter read returns a
snapshot at most 10 ``clk_ring`` cycles old.

Resets
------

``rst_core_n`` and ``rst_ring_n`` are active low. Each is asserted
asynchronously and released through a two-stage synchronizer of its own
clock inside each level, so the logic behind it leaves reset two or three
edges of that clock after the port rises. The outcome of each reset alone is
given below.

.. list-table::
   :header-rows: 1

   * - Reset
     - Lane
     - Top
   * - ``rst_core_n`` alone
     - Records in the lane are dropped, ``rec_in_ready``, ``rec_out_valid``
       and ``ins_valid`` fall, and the record input waits for a beat 0.
       After release the core fetches the ring side's registers and uses
       them at once, then raises ``rec_in_ready``. A set that was already in
       transfer when the reset came may arrive instead, and is then the one
       fetched.
     - The lanes are reset with it. Every list is emptied, T is 0 and the
       counters clear. The particle store must treat outstanding indices as
       lost. The core fetches the ring side's registers again, ``RUN``
       included, but with every list empty no step starts. The fetch starts
       no fill, except that a commit with ``FILL`` still in transfer at the
       reset may start one. The host clears
       ``RUN``, fills and sets ``RUN`` again.
   * - ``rst_ring_n`` alone
     - Ring-side registers return to their reset values. The core keeps its
       set, its counters and its traffic, so counter reads show the core's
       counts again after the next snapshot. A packet in flight is lost.
     - The same for the top node. The queue keeps running.

Scan
----

In the shift mode every flop is on one of the level's scan chains: two on
``clk_core`` and one on ``clk_ring`` at each level, no chain mixing clocks.
``test_mode`` holds every internal reset released, opens every clock gate
and holds the banks disabled. The chain order is set by placement.
