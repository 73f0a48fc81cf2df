Dinant-HCU specification
========================

Dinant-HCU is the Hermite corrector and block-timestep unit of the N-body
integrator chip. It takes completed particle records from the force
pipelines, applies the fourth-order Hermite correction, chooses each
particle's next power-of-two step, and files the particle in the time-bin
queue of its new level. The queue then issues the indices of the next block
step to the particle store. The unit runs on ``clk_core`` at 100 MHz in IHP
SG13G2 and is built as a top level, ``dinant_hcu``, that holds four copies
of one hardened lane partition, ``hcu_lane``, the queue manager and 16 SRAM
banks.

The ports, record formats, ring registers, the arithmetic to the bit and the
outcome wherever requests meet are given in the Dinant-HCU interface. This
document explains how the design meets them and derives the main sizes,
margins and budgets.

Levels and clocks
-----------------

=========  ==============  ========================================================  ============================
Level      Module          Contents                                                  Instances
=========  ==============  ========================================================  ============================
partition  ``hcu_lane``    record buffer, corrector, step criterion, quantizer,      ``u_lane0`` to ``u_lane3``
                           output buffer, lane ring node
top        ``dinant_hcu``  four lanes, queue manager, 16 banks, block timer and      one
                           issue, top ring node
=========  ==============  ========================================================  ============================

=============  =========  ==========  ==================================
Clock          func mode  shift mode  Relation
=============  =========  ==========  ==================================
``clk_core``   10 ns      40 ns       main clock, tree owned by the unit
``clk_ring``   40 ns      40 ns       asynchronous to ``clk_core``
=============  =========  ==========  ==================================

The size parameter ``FP_ADDERS`` in the package ``hcu_pkg`` sets the number
of FP32 adders in each lane. At 2 the lane takes a particle every 12 cycles
and at 3 every 8 cycles. It is set to 2, for the reasons given under Size.

Block steps
-----------

A particle of level L has a step of 2^L unit steps. At block time T the due
levels are the non-empty ones for which T is a multiple of 2^L. A block step
issues every due particle once. The particle store predicts each one to T,
the force pipeline completes its record, and one of the four lanes corrects
it and picks its new level. The lane returns a five-beat record to the
particle store and then asks the queue to file the particle in its new
level. When every particle of the step has been filed again, the block time
moves to the next multiple of 2^Lmin after T, where Lmin is the lowest
non-empty level, and the next step starts.

The level rules of the Dinant-HCU interface, Level rules, keep every
particle's next due time on the block-time grid. A level may fall by one at
any block time, and rise by one only when T is a multiple of the doubled
step, because the particle is next due at T plus that step. The target is
clamped into the limits before the move, so a particle that a limit change
leaves outside the limits walks back one level per update and never lands
in a level that is not due. The next block time never passes a multiple of
2^L while level L is non-empty, because 2^Lmin divides 2^L.

For example, with particles in levels 1 and 3 at T = 8, both levels are due.
If the level 1 particles stay at level 1 and the level 3 particles move to
level 2, the next block times are 10 (level 1), 12 (levels 1 and 2), 14
(level 1) and 16 (levels 1 and 2).

Lane
----

==============  =====================  ==============================================================
Unit            Module                 Job
==============  =====================  ==============================================================
record buffer   ``hcu_record_buffer``  input port registers and beat check, record contexts with a
                                       read word port for the correction, staging set of old
                                       acceleration and step-scaled jerks
corrector       ``hcu_corrector``      fixed schedule over the FP32 adders and multipliers, C = 6w,
                                       fixed-point correction read one cycle ahead and written back
                                       into the context
criterion       ``hcu_criterion``      squared magnitudes, two square roots and the quotient exponent
                                       in the narrow format, on units used in turn
quantizer       ``hcu_quantizer``      level rules and limits, ``block_time`` port register
output buffer   ``hcu_output_buffer``  record tails, output port registers, insertion request register
ring node       ``hcu_lane_ring``      lane registers on ``clk_ring``, configuration and counter
                                       transfers
common cells    ``hcu_fp_*``,          FP32 adder and multiplier (three stages each), narrow units,
                ``hcu_narrow_*``       and the clock gate and synchronizer wrappers
==============  =====================  ==============================================================

A record enters as six beats. Its position and velocity go to a record
context, the old acceleration and the step-scaled jerks to the staging set,
and the new acceleration and jerk to the context and to a tail. Once its
last beat is in, every operand load, result capture and context write
happens at a fixed cycle, taken from a shift register of past starts. The
corrected position and velocity are written back into the context, the four
output beats that carry them leave from there, and the fifth beat leaves
from the tail once the criterion has given the new level.

Every lane port is registered inside the lane, so that the port registers
are the first and last flops on each path. The port registers are ungated.
Those wired to a port through buffers only sit on clock subtrees of their
own (Lane tree); the ring node's input registers (packet position, address
and write data), which its packet decode feeds, sit on the ring's ordinary
leaves. ``make flat-timing`` judges the arrival spread on all of them
(``scripts/flat_timing/port_registers.tcl``, 413 a lane). Every register group that loads on
a valid or a schedule cycle (contexts, staging set, tails, operand and
held-result registers, criterion stores) sits behind a clock gate built on
``sg13g2_slgcp_1``. The lane has 66 of them.

Record contexts and tails
~~~~~~~~~~~~~~~~~~~~~~~~~

A context holds a record from the cycle in which its beat 0 is accepted
until its fourth output beat has left, because the corrected values are
written in place and read out from there. A tail holds what the record still
needs after its context is free: the last two new jerk words, the index, the
level and then the new level. It is taken at the record's start and freed
when the fifth output beat leaves. The input port decides two cycles ahead
whether a beat can be taken, so both residence times include that
look-ahead. By Little's law the number of records holding a context or a
tail is the residence time over the interval, rounded up. The residence
times below are read from the schedule with ready held high.

===================================================================  =========  =========  ========
Item, from the look-ahead decision to the release                    Residence  12 cycles  8 cycles
===================================================================  =========  =========  ========
context, beat 0 decided at cycle -6, freed after beat 3 out at 28    34         3          5
tail, beat 5 decided at cycle -1, freed after beat 4 out at 36 (34)  37 (35)    4          5
===================================================================  =========  =========  ========

The figures in parentheses are for FP_ADDERS = 3, whose criterion is two
cycles shorter. With one fewer, the same law predicts the interval as
residence over count. We built the lane with each count one lower and ran
the lane bench's ``test=workload``:

===========================  ==================  =================
Setting                      Predicted interval  Measured interval
===========================  ==================  =================
FP_ADDERS = 2, 2 contexts    17                  17.4
FP_ADDERS = 2, 3 tails       12.3                12.3
FP_ADDERS = 3, 4 contexts    8.5                 9.0
FP_ADDERS = 3, 4 tails       8.75                8.9
===========================  ==================  =================

The staging set is single. Its beat 3 and beat 4 words are last read by the
d operand loads, seven cycles after the start, and the input port takes the
next record's beats 3 and 4 only after that.

A context has six 64-bit words, position x, y and z and then velocity x, y
and z, two to a beat as they arrive and leave. Each word position has one
write bus for all contexts, which carries either an arriving beat or a
corrected word. The corrector announces its writes two cycles ahead, and the
input port takes no beat whose words would meet a correction write, so the
beat waits with ``rec_in_ready`` low. The corrector reads the record under
correction through a read word port of its own, one cycle before each write.
The context access between the two units is listed below, with cycles on the
record's time line of the lane schedule.

===========================  =============  ==============================================================
Signal                       Driven by      Meaning
===========================  =============  ==============================================================
``correction_context``       corrector      context of the record under correction, which moves on after
                                            the record's last write (cycle 23)
``correction_read_word``     corrector      word read in each fix() cycle, velocity x to z (words 3 to 5)
                                            at cycles 17 to 19 and position x to z (words 0 to 2) at 20
                                            to 22
``correction_read``          record buffer  that word, which the corrector holds in ``read_value`` on
                                            ``fix_clock``
``correction_word``,         corrector      word written and its write strobe, one cycle after the read,
``correction_write``                        at cycles 18 to 23
``correction_data``          corrector      the corrected word
``correction_busy[2:0]``     corrector      beats 0 to 2 whose words a correction write takes two cycles
                                            later, so that the input port holds that beat
===========================  =============  ==============================================================

Corrector
~~~~~~~~~

The corrector works on step-scaled values (J = j dt, S = s dt^2 and
C = c dt^3), so every power of dt is an exponent add. The jerks are scaled
as they enter the staging set. For each axis the FP32 adders form
A = a0 - a1, u = J0 + J1, w = 2A + u, d = J1 - J0 and the end-of-step snap
S1 = d + C/2. That is 15 sums a particle, inside the 24 adder slots of
either setting (2 x 12 or 3 x 8). The increments dx = dt^2 (S1/24 - C/30)
and dv = dt (S1/6 - C/8) are formed as the products px, qx and pv and the
exponent shift C/8, converted to fixed point and added to position and
velocity in the context. The exact order of operations is the one in the
Dinant-HCU interface, Corrector.

C = 6w is formed by the corrector's own logic, not on a multiplier. As w
leaves adder 0, the triple of its significand (exact in 26 bits) is rounded
to nearest even and its exponent raised by two or three (one more when the
rounding carries), in the same cycle, and the result goes straight into the
S1 operand. With C on the multiplier
the schedule ended with ``ins_valid`` at cycle 41 or 42 with two adders,
over the 40-cycle limit. With C off the multiplier, FP_ADDERS = 2 needs one
multiplier for its nine products in 12 slots, and FP_ADDERS = 3 needs two
for nine products in 8 slots.

The fixed-point correction has two stages. The first converts the two
products of an axis to 64-bit magnitudes, shifted by 2e + POS_SCALE or
e + VEL_SCALE and saturated, and stores each inverted when it is to be
subtracted. In the same cycle it reads the context word that the second
stage will write, through ``correction_read_word``, and holds it in
``read_value`` with the two terms. In the next cycle the second stage adds
both terms to the held word in one carry-save row and a 64-bit adder, with
the two carries of the negations, and writes the word back. Velocity goes
first (fix() and the read at cycles 17 to 19, writes at 18 to 20), then
position (20 to 22, writes at 21 to 23).

The read is made one cycle ahead so that the context read mux and the adder
fall in different cycles. With the read in the write cycle, the select from
the schedule register, three levels of fanout buffers, the read mux, the
carry-save adder and the write bus back into the context word made one path
across the lane, and the routed lane missed setup on it by 0.979 ns at the
slow corner (run lane_columns, first build). The read select is the write
select of the next cycle (``phase[k]`` in the read cycle is ``phase[k + 1]``
in the write cycle). The context cannot move between the read and the
write. It moves only after the record's last write (cycle 23), and the next
record starts at least 12 cycles later, so its first read comes at cycle 29
of the record before or later. The writes, their cycles and the lane
latency are unchanged. A read select one cycle late made every lane bench
run fail with 21 mismatches, so the bench sees the read's timing (run
lane_columns).

Lane schedule
~~~~~~~~~~~~~

A record starts in cycle 1, the cycle in which its last input beat sits in
the input port register. The cycle of each operation is given in
parentheses. An entry is the cycle in which the operation is issued to its
unit, with the operands loaded one cycle before, and sums and products
appear three cycles after issue. A slot is the cycle modulo the interval, so
a row shows what each unit does for all records in flight. fix() is the
first fixed-point stage, which also reads the context word, and the context
write the second. We generated both tables from the schedule constants of
``hcu_corrector``, which also showed that no unit is used twice in one
slot.

FP_ADDERS = 2, interval 12 cycles:

====  =======  =========  ============  ========  ===============  ===============  =========
Slot  Adder 0  Adder 1    Multiplier 0  C = 6w    fix()            Context write    Criterion
====  =======  =========  ============  ========  ===============  ===============  =========
0              S1 z (12)  qx y (12)
1                         qx z (13)
2     A x (2)  u x (2)    pv x (14)
3     A y (3)  u y (3)    pv y (15)                                                 S1 (15)
4     A z (4)  u z (4)    pv z (16)                                                 C (16)
5                         px x (17)               velocity x (17)                   a1 (5)
6     w x (6)  d x (6)    px y (18)               velocity y (18)  velocity x (18)  J1 (6)
7     w y (7)  d y (7)    px z (19)               velocity z (19)  velocity y (19)
8     w z (8)  d z (8)                            position x (20)  velocity z (20)
9                                       C x (9)   position y (21)  position x (21)
10             S1 x (10)                C y (10)  position z (22)  position y (22)
11             S1 y (11)  qx x (11)     C z (11)                   position z (23)
====  =======  =========  ============  ========  ===============  ===============  =========

FP_ADDERS = 3, interval 8 cycles:

====  =======  =======  =========  ==========  ==========  ========  ===============  ===============  =========
Slot  Adder 0  Adder 1  Adder 2    Mul 0       Mul 1       C = 6w    fix()            Context write    Criterion
====  =======  =======  =========  ==========  ==========  ========  ===============  ===============  =========
0     w z (8)           d z (8)    pv z (16)                                                           C (16)
1                                  px x (17)               C x (9)   velocity x (17)
2     A x (2)  u x (2)  S1 x (10)  px y (18)               C y (10)  velocity y (18)  velocity x (18)
3     A y (3)  u y (3)  S1 y (11)  px z (19)   qx x (11)   C z (11)  velocity z (19)  velocity y (19)
4     A z (4)  u z (4)  S1 z (12)              qx y (12)             position x (20)  velocity z (20)
5                                              qx z (13)             position y (21)  position x (21)  a1 (5)
6     w x (6)           d x (6)    pv x (14)                         position z (22)  position y (22)  J1 (6)
7     w y (7)           d y (7)    pv y (15)                                          position z (23)  S1 (15)
====  =======  =======  =========  ==========  ==========  ========  ===============  ===============  =========

The criterion takes the four vectors of a record on one bus. a1 and J1 go as
early as they can while the four vectors of one record still fall inside 12
cycles, so that records never mix at the criterion at an interval of 12. At
an interval of 8 the vectors of two records interleave, which the criterion
schedule allows for. The start rule of the corrector forbids a start 1 to 11
cycles after the previous one at FP_ADDERS = 2. At FP_ADDERS = 3 it forbids
1 to 7 and 9 to 11, because a record 9 to 11 cycles behind another would send
a vector in the same cycle as its predecessor, so such a record waits until
12.

Step criterion
~~~~~~~~~~~~~~

The criterion forms ``dt_new^2 / dt^2 = eta (|a1| |S1| + |J1|^2) /
(|J1| |C| + |S1|^2)`` in the narrow format of the Dinant-HCU interface, Step
criterion, with 16 fraction bits and truncation throughout. The new level
follows from the exponent of the ratio, with no third root. The RTL differs
from a direct reading of the interface's steps in three ways, each of which
gives the same result bits.

* The divide is reduced to a mantissa compare. Only the quotient's exponent
  is used, and that is the exponent of eta num less that of den, one less
  again when the mantissa of eta num is the smaller. One comparator and a
  subtractor replace the divider.
* The common-exponent scaling of the squared magnitudes is not done. The
  exponents are kept wide instead (10 bits up to the magnitudes, 11 bits for
  the products and the quotient), which covers every exponent that a
  record within the specification can produce. Subtracting one exponent
  from all four magnitudes shifts both products by an even amount, keeps the
  parity that the square roots depend on, and cancels in the ratio, so
  leaving it out changes no bit of the target.
* The components' exponents are taken with a bias of 128 in place of 127,
  which is only an inversion of the top bit of the exponent field. Every
  vector exponent moves by the same amount, which cancels in the ratio for
  the same reason.

A zero denominator gives a target of plus infinity (raise), and a zero
numerator over a non-zero denominator minus infinity (lower). A zero product
of eta and num, which also comes from a zero or subnormal ``ETA``, lowers the
level as well. The interface does not name that last case, and the reference
model does the same as the RTL.

The units are used in turn on a fixed schedule that the a1 vector starts. It
relies on the corrector sending J1, S1 and C 1, 10 and 11 cycles after a1.

=======================================================  =========================  =========================
Unit                                                     FP_ADDERS = 2              FP_ADDERS = 3
=======================================================  =========================  =========================
magnitude unit (square, partial register, narrow adder)  one, busy 12 of 12 cycles  two (a1 and S1, J1 and C)
narrow multiplier (a2 s2, j2 c2, eta num)                one                        one
square root, two root bits a cycle, 9 cycles             two (num, den)             two
narrow adder for num and den                             one                        one
quotient exponent (compare and subtract)                 one                        one
=======================================================  =========================  =========================

Cycles on the record's time line (a1 at cycle 5) are given below.

==========================================  ==============  ==============
Step                                        FP_ADDERS = 2   FP_ADDERS = 3
==========================================  ==============  ==============
first components squared (a1, J1, S1, C)    10, 13, 16, 19  11, 12, 16, 17
squared magnitudes a2, j2, s2, c2 ready     13, 16, 19, 22  14, 15, 19, 20
square roots start (num, den)               21, 24          21, 22
num, eta num, den                           30, 31, 33      30, 31, 31
compare, result register                    34, 35          32, 33
==========================================  ==============  ==============

Quantizer and output
~~~~~~~~~~~~~~~~~~~~

The quantizer applies the level rules of the interface to the criterion's
result and the registered block time. It needs only the sign of the target's
distance from L and the two limits, so the saturated shift and the two
infinite targets need no five-bit sums, and L - 1 and L + 1 are only formed
where the rules allow them, so they cannot wrap. An inverted ``LEVEL_MIN``
and ``LEVEL_MAX`` are resolved as the interface states, with ``LEVEL_MAX``
winning.

The output buffer sends beat 4 only while no insertion request of the lane
is waiting. Index and level load into the insertion register when beat 4 is
accepted, and ``ins_valid`` rises in the next cycle. The particle and
level-change counters count when the queue takes the request.

Latency
~~~~~~~

The lane latency is measured as in the Dinant-HCU interface, Insertion and
block time, from the cycle in which the last input beat is accepted
(cycle 0) to the first cycle with ``ins_valid`` high. The first budget for
each step and the schedule as built are compared below. The last row was measured by the
lane bench, run ``test=workload``.

==============================================  ======  =============  =============
Step                                            Budget  FP_ADDERS = 2  FP_ADDERS = 3
==============================================  ======  =============  =============
operand capture                                 1       1 (0 to 1)     1 (0 to 1)
corrector to the C vector                       14      15 (1 to 16)   15 (1 to 16)
squares and sums of S1 and C                    6       6 (16 to 22)   4 (16 to 20)
products and square roots                       7       10 (22 to 32)  10 (20 to 30)
numerator and denominator                       2       1 (33)         1 (31)
divide, as a compare, and result register       5       2 (34 to 35)   2 (32 to 33)
quantizer, fifth output beat, request register  3       2 (35 to 37)   2 (33 to 35)
total                                           38      37             35
measured, ``latency_cycles``                            37             35
==============================================  ======  =============  =============

The limit is 40 cycles. It sets the block-time turnaround, which is why the
root and quotient chain is not spread over more cycles.

Time-bin queue
--------------

Lists and banks
~~~~~~~~~~~~~~~

Particle i keeps its next pointer in bank i[3:0] at address i[13:4], so
consecutive indices fall in different banks. A pointer is 14 bits of a
16-bit word, and the two spare bits are written as zero. Each level list is
kept as two chains, A and B, each with a head, a tail and a valid bit in
registers, and insertions alternate between them. A list therefore keeps
insertion order across its two chains, with chain A holding the first
particle and the chain lengths differing by at most one.

Insertion
~~~~~~~~~

The queue takes the requests of all four lanes that are valid in one cycle
as a batch, into a batch buffer of four batches whose first register is the
lane port register. A filer then appends the head batch's requests one a
cycle in lane order 0 to 3. Filing a particle into a level reads the level's
alternation bit, appends the particle to that chain, updates the chain's
tail (and its head, if the chain was empty) and flips the bit. If the chain
had a tail, the filer also writes the old tail's next pointer, which goes to
the write buffer. Four insertions into one level in one cycle are therefore
filed in four cycles, in lane order, and are issued in that order when the
level is next due. Requests that waited while ``ins_ready`` was low are
taken together as one batch, so they are filed in lane order rather than in
the order of their fifth beats. Filing one request a cycle needs one level
lookup and one tail update a cycle, which is much smaller than updating up
to four tails of one chain at once, and it is three times the sustained
rate.

Write buffer and insertion ready
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The write buffer is one queue of four entries for all banks, in filing
order. Each cycle its oldest write is offered to its bank and is written
unless the walk reads that bank in that cycle, since walk reads go first.
The filer stops while the buffer is full.

We sized the buffer by Little's law. Writes arrive at most one a cycle, from
the filer, and on average at a third of a write a cycle, since four lanes
each insert once every 12 cycles and an insertion makes at most one write. A
write leaves in the first cycle in which the walk does not read its bank.
The walk reads one bank a cycle, and with consecutive indices in different
banks the oldest write waits on average about 1 + 1/16 cycles. The mean
occupancy is then about 1/3 x 1.06, or 0.35 entries, so the mean needs one
entry. The
depth is set by the burst instead. Four requests taken in one cycle are
filed in four consecutive cycles, and in the worst case all four writes go
to one bank while the walk reads that bank in each of those cycles (a level
whose indices share their low four bits). Four entries hold that burst
without stopping the filer. A longer run of reads on one bank fills the
buffer, the filer stops and the requests wait in the batch buffer.

``ins_ready`` is a register and goes to all four lanes together. It is
computed from the number of batches after the current edge, counting the
batch taken and the batch finished at that edge, so a batch taken at the
next edge always finds a free slot. This covers the registered request and
ready round trip with one slot of slack, and ``ins_ready`` falls only while
four batches wait. At the sustained rate a request waits one to four cycles
for its turn in lane order, and Little's law gives a mean of well under one
batch waiting. Four batches hold a four-lane burst followed by three more
requests on consecutive cycles, or four cycles of a filer stopped by a full
write buffer, before any lane sees ``ins_ready`` low. A lane whose request
waits holds back its next fifth output beat, and in time its input.

Detach and walk
~~~~~~~~~~~~~~~

At the start of a block step the due levels are detached. Their chain heads
and their populations move to walk registers, and their live lists are
emptied, so particles that return during the walk are filed into fresh
lists. The walk takes the detached levels in ascending order through a stage
register that holds the next level, so it moves from one level to the next
without a gap.

A chain hop takes two cycles. At an edge the walk presents index i to bank
i[3:0] and pushes i into the issue buffer. The bank gives next[i] about
7.1 to 7.4 ns after the edge at the slow corner (the kit's Liberty view of
``RM_IHPSG13_1P_1024x16_c2_bm_bist``), so it is captured by the bank output
register at the next edge. In the cycle after that the 16-bank select picks
it, and it addresses the chain's next read. The walk alternates between
chains A and B of a level and so issues one index a cycle. A level's first
index is chain A's head from the stage register and its second chain B's
head. Later indices come from the select or, when the pointer arrived while
its chain was waiting for its turn or the issue buffer was full, from the
chain's cursor register. Only the select and the bank decode lie between
the bank output registers and the bank pins, and every other term of the
read decision comes from a register.

The issue buffer has two entries, the issue port register and a hold
register. Its room signal is registered and assumes no transfer at the next
edge, so a push always fits and the pointers in flight wait in the cursors.
A level's count, copied at detach, tells the walk when the level ends.

Step end and next block time
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block timer counts an index as issued when it is transferred on the
issue port, and the queue counts it as inserted when the filer files it. A
step ends at an edge where the last-of-step index has been transferred and
the issued and inserted counts are equal. Every particle of the step is then
in a live list again. At that edge the block time becomes
(T | (2^Lmin - 1)) + 1, computed from the chain A valid bits, which mark the
non-empty levels. The last writes of the step may still wait in the write
buffer. The next step starts only when the batch and write buffers are
empty, ``RUN`` is set, no fill is pending, a fill has run since the last
core reset and some level is due, and its levels are detached at the edge
after that. Because the write buffer is empty at every detach, the walk
never reads a word that is still buffered.

Fill and population
~~~~~~~~~~~~~~~~~~~

A fill runs only between steps. The block timer holds ``ins_ready`` low,
waits for the queue to be empty, sets T to 0 and empties every list, and
then hands indices 0 to N - 1 to the filer, one a cycle, into
``FILL_LEVEL``. The filer takes them ahead of any batch and alternates the
chains as for any insertion, so a fill of N particles takes about N cycles
plus the write buffer's drain. No step starts after a core reset until a
fill has run.

Each level's population counter counts a particle from its filing until it
is issued, so a detached particle counts in its level until the walk issues
it.

Queue rules
~~~~~~~~~~~

The queue's protocol was model-checked in Murphi, as described in Time-bin
queue models. The models' decisions are rules of the queue, and the RTL
follows them in this form.

1. A level's alternation bit returns to chain A whenever the level is
   emptied (fill, detach, reset). A list's first particle is always in
   chain A, and the walk starts every level on chain A.
2. An insertion into a chain with a tail writes ``next[tail]`` only. The new
   tail's word is not written, and the walk never follows the pointer read
   with a chain's tail.
3. The walk reads ``next[i]`` at the edge at which i enters the issue
   buffer, and reads nothing while the buffer has no room.
4. The issued count and the last-of-step flag are counted when the index is
   transferred on the issue port.
5. The inserted count grows when a request leaves the batch buffer and
   updates the chain tails, not when the port takes it.
6. A step ends at an edge where the last-of-step index has been transferred
   and inserted equals issued. The next block time is computed from the
   live lists at that edge. The next step detaches its levels only once the
   batch and write buffers are empty.
7. The last-of-step flag is set on the last index of the last due level,
   found from the levels' counts at detach.
8. Walk reads go before buffered writes, and the oldest buffered write is
   written in every cycle in which its bank is free. ``ins_ready`` falls for
   all lanes together.
9. Within a step each bank word is written at most once and no walk read
   needs a buffered word, so the write buffer needs no merging and no read
   lookup.

The Murphi pipeline model was revised to the RTL as built, with its batch
buffer, one shared write buffer and count-based walk, so the rules above are
model-checked in the form the RTL has them. Time-bin queue models gives the
sizes and what the models leave out.

Ring and configuration
----------------------

The ring is a 16-bit slotted ring on ``clk_ring``, with a valid bit, a
first-word flag and no back pressure. It enters the top on the west edge,
passes the top node and then lanes 0 to 3 in order, and leaves on the west
edge. Each node delays it by one cycle, so a packet takes five ``clk_ring``
cycles to pass the unit. Nodes find their packets by a hop count in the
command word, which every node decrements, so the lanes need no identity of
their own and stay identical. A lane node also takes writes marked ``all``.
Both halves of a read answer come from one register value, so a counter
that moves between the two data words is never returned torn. After a reset
a node drops words until it sees a first-word flag.

Ring writes change only the ring-side registers. A write to ``COMMIT``
copies the whole set into transfer registers, which have no reset and load
only while the handshake is idle, and raises a request. The core side takes
the request through a two-stage synchronizer, captures the set on its rising
edge and answers with a four-phase acknowledge. The core half of the
transfer has no reset, so a core reset cannot send a false acknowledge. A
commit that meets a busy handshake waits and then sends the ring-side
registers as they stand when the handshake is free.

A lane holds a captured set until its registered ``block_time`` changes,
and then makes it the active set. The block time changes only between block
steps, when no particle is in any lane, so every particle of a step is
corrected with one set. The top applies its set at once. A commit with
``FILL`` set starts one fill when the set arrives, and ``FILL`` clears on the
ring side at the commit.

Counters are pulled. The ring side keeps a request going, the core loads
its snapshot registers on each rising request and acknowledges, and the ring
side copies the snapshot when it sees the acknowledge. A snapshot changes
only while the handshake is idle, so a copy never meets a change. The top's
snapshot carries the block time, the step and fill flags, ``STEPS``,
``ISSUED``, ``INSERTED`` and the 16 populations together (354 bits), so a
set of reads taken from one snapshot is consistent.

The crossings are bounded by one ``clk_core`` period with
``set_max_delay -ignore_clock_latency`` and have no hold check.

Resets
------

Each level releases its two resets through two-stage synchronizers of its
own clock domains, and asserts them at once. The top passes its reset ports
straight to the lanes, which release them through their own synchronizers.
The outcome at each port is given in the Dinant-HCU interface, Resets. The
mechanism is as follows.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Lane
     - Top
   * - ``rst_core_n``
     - The control registers of the core clear: beat expectation, context
       and tail counts, the schedule history, the output port, the
       insertion request and the criterion schedule. Data registers have no
       reset and are written before they are read again. ``config_ready``
       clears and the transfer's fetch flag sets, so ``rec_in_ready`` stays
       low. After release the fetch flag reaches the ring side, which sends
       its current registers, committed or not. The core uses that set at
       once, raises ``config_ready`` and then ``rec_in_ready``. The ring
       side and the counter handshake keep running, and the next snapshot
       shows the cleared counters.
     - The lanes are reset with the top. The chain valid bits, batch
       buffer, write buffer count, walk state, block timer, block time and
       counters clear, so every list is empty. The banks keep their words,
       which no list reaches. The top core fetches its set again, ``RUN``
       included, but the fill flag that a reset clears keeps any step from
       starting until a fill has run.
   * - ``rst_ring_n``
     - The ring-side registers return to their defaults and the node drops
       words until a first-word flag. The transfer's request and pending
       commit clear, but the transfer registers keep their value, and the
       ring side starts nothing new until it has seen the acknowledge low.
       The core keeps its set, its counters and its traffic. Counter reads
       return zero until the next snapshot arrives.
     - The same for the top node. The queue keeps running with the set it
       holds.

No port accepts a transfer while the logic behind it is in reset. Every
ready and valid output of the streams and the ring comes from a register
that the reset clears.

Scan and test
-------------

Every flop is a scan flop. The flops are replaced by their scan twins after
synthesis and stitched after global placement into two ``clk_core`` chains
and one ``clk_ring`` chain at each level, in serpentine order by location.
No chain mixes clocks, and no chain ends on a synchronizer stage, because
its output would then reach a port. The top's chains use ``scan_in[2:0]``
and lane n's chains use ``scan_in[3n+5:3n+3]``. The scan shift simulation
shifts each chain of a routed database over its traced length (``make
scan-shift-lane`` on the lane, ``make scan-shift-flat`` on all 15 chains of
the unit). It passes on the lane of run lane_columns and on all 15 chains of
the top of run top_regions.

.. list-table::
   :header-rows: 1

   * - Level
     - Chain 0, ``clk_core``
     - Chain 1, ``clk_core``
     - Chain 2, ``clk_ring``
     - Run
   * - ``hcu_lane``
     - 2,361 flops
     - 2,361 flops
     - 315 flops
     - lane_columns
   * - ``dinant_hcu``
     - 1,650 flops
     - 1,650 flops
     - 488 flops
     - top_regions

The lane's chains grew by 32 flops each with the corrector's ``read_value``
register. In the shift mode ``test_mode`` holds every internal reset
released through the reset synchronizers, opens every clock gate through its
test enable and holds the banks disabled. A full load of the longest chain
takes 2,361 shift cycles, 94.4 us at 25 MHz.

Size
----

The first synthesis (make lane-synth and make top-synth) gave the cells and
flops below, with the kit's slow corner. Cells are counted flat, with the
buffers that ABC adds. The unit figures come from the same netlists read
with their hierarchy.

==================================================================  ===========  ==========
Unit                                                                Cells        Flops
==================================================================  ===========  ==========
record buffer                                                       8,918        1,985
corrector logic (operand, held-result and fixed-point registers)    6,484        660
two FP32 adders                                                     4,044        272
FP32 multiplier                                                     4,209        137
step criterion                                                      8,742        695
output buffer                                                       2,136        545
quantizer                                                           153          16
lane ring node and transfers                                        3,129        659
reset synchronizers and ties                                        20           4
**lane** (34,902 cells and 508,515 um2 without ABC's buffers)       **37,835**   **4,973**
queue lists, batch buffer and population                            6,290        1,496
walk and bank output registers                                      3,592        1,063
write buffer                                                        1,373        119
block timer and issue                                               951          141
top ring node and transfers                                         5,187        965
reset synchronizers and glue                                        68           4
**top** (15,955 cells without ABC's buffers, 16 banks and 4 lanes)  **17,461**   **3,788**
**unit, four lanes and the top**                                    **168,801**  **23,680**
==================================================================  ===========  ==========

The requirements estimate about 84,000 cells in total (18,000 a lane and
12,000 for the top). The first synthesis gave twice that with ``FP_ADDERS``
at 2, the lowest accepted value, so the planned size was corrected to the
first synthesis, with neither level padded nor cut. The table above is the
corrected plan by unit. The synthesis of the design as built is close to it.

=======================  ===========  ================================  ==============================
Level                    Estimate     Corrected plan (first synthesis)  As built, at synthesis
=======================  ===========  ================================  ==============================
``hcu_lane``             18,000       37,835                            37,537
``dinant_hcu``           12,000       17,461                            17,472
four lanes and the top   84,000       168,801                           167,620
=======================  ===========  ================================  ==============================

The as-built figures are those of ``make lane-synth`` and ``make top-synth``
at the RTL freeze, which the sign-off command's size check reads (runs
lane_signoff and top_regions). The main causes of the difference from the
estimate are these.

* Records in flight are held in flops. The record buffer (1,985 flops, of
  which 1,536 are the three contexts), the output buffer (545) and the
  corrector's operand and held-result registers (660) make 3,190 of the
  lane's 4,973 flops. Flops take 45% of the lane's synthesized area, and after
  scan replacement (63.5 um2 a flop against 49.0) about half of its placed
  area.
* The FP32 units take 8,253 cells a lane, with Booth multiplier arrays and
  three-stage adders for the 10 ns cycle.
* The criterion takes 8,742 cells a lane, mostly in its narrow multiplier
  (2,316), the square unit (1,493) and two narrow adders (977 each),
  although every unit serves several steps in turn.
* The queue tables are registers: 16 levels of two heads and two tails
  (896 flops), the walk registers (688), the populations (240), the batch
  buffer (288) and the bank output registers (224).
* The status snapshot of the top ring is 354 bits on each side of the
  crossing.

``FP_ADDERS`` is kept at 2. The same synthesis script with the package set
to 3 gave 50,239 cells and 6,591 flops a lane (an adder, a second
multiplier, two more contexts, a tail and a second magnitude unit), which
would bring the total to about 218,000 cells, further from the estimate.

The lane as signed off synthesizes to 37,537 cells and 5,037 flops (run
lane_signoff), and 510,100 um2 without ABC's buffers (run lane_columns). The
64 flops over the first synthesis are the corrector's ``read_value``
register. Release 1.1 has the same RTL, and its release run, release_1_1b,
synthesizes to the same 37,537 cells (5,037 flops) in the lane and 17,472
cells (3,788 flops) at the top.

Floorplan
---------

The lane's figures come from its signed-off database, built in run
lane_columns and signed off in run lane_signoff. The top's figures come
from run top_regions, the top built by make on that lane. Release 1.0
(run release_1_0) was built by the same scripts, with the same die and core
at both levels, and its figures are given in Verification. Release 1.1's
outlines are derived below, with the figures of its release run,
release_1_1b.

Lane outline
~~~~~~~~~~~~

The lane outline is derived from the synthesized netlist each time the
floorplan is built (``flow/hcu_lane/config.tcl``), not typed in. We start
from the cell area without ABC's buffers, which the floorplan stage removes,
and add 14.5 um2 for the scan replacement of each flop. Tie cells, port
buffers, the clock tree, hold buffers and repair then add a growth factor.
The core must hold that area at the specification's 62% utilization.

Release 1.0 used a factor of 1.26: run lane_backend placed with 1.12 and
routed at 69.6%, and 1.12 x 69.6 / 62 = 1.26. Release 1.1 groups the ties
and the clock leaves, which takes about 80,000 um2 out of the routed lane,
so the factor was fitted again to 1.13: the first full lane build with
grouped ties (build b11) had 665,845 um2 of cells after routing, and the
tree of trial tree_t10 was 7,597 um2 smaller than that build's at the tree
stage, so about 658,250 um2 over the 583,137 um2 of synthesized area and
scan (runs/release_1_1_builds.rst). Release 1.2 adds 8,896 um2 of spare
islands (Spare cells) to release 1.1's 653,008 um2 after routing, which
gives (653,008 + 8,896) / 583,137 = 1.135 (trial spare_trial). The routed
lane of build b17 has 661,944 um2 of cells, 62.0% of the same core.

For release 1.1's factor and the lane's netlist (510,100.2 um2 without ABC's buffers and 5,037
flops), the expected routed area is (510,100.2 + 14.5 x 5,037) x 1.13 =
658,944 um2, which asks for a core of 1,062,814 um2. With core margins of
10.08 um at the sides and 11.34 um at the top and bottom, a 3:2 die of height
h has a core of (1.5 h - 20.16) by (h - 22.68) um, which gives h = 859.8 um.
The core height is rounded up to 222 rows of 3.78 um and the width taken
from the ratio on the 0.48 um site grid. Release 1.2's factor of 1.135
asks for a core of 1,067,516 um2 and gives the same 222 rows, so the die is
release 1.1's. Release 1.0's factor gave 234 rows on the same netlist.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run release_1_0)
     - Release 1.1 (run release_1_1b)
   * - die
     - 1,360.80 x 907.20 um (1,234,518 um2)
     - 1,292.64 x 861.84 um (1,114,049 um2)
   * - core
     - 1,340.64 x 884.52 um (1,185,823 um2)
     - 1,272.00 x 839.16 um (1,067,412 um2)
   * - die-area goal of the limits, 1,250,000 um2
     - 1.2% above the die
     - 10.9% above the die
   * - release 1.1 goal for the die, 1,140,000 um2
     - missed
     - 2.3% above the die
   * - standard cells after routing
     - 739,940 um2, 62.4% of the core
     - 653,008 um2, 61.2% of the core
   * - hold buffers, flow report (cells named hold)
     - 0.52% of standard-cell area
     - 0.45% of standard-cell area
   * - hold cells, ``make hold-share-lane`` (named hold and every delay cell)
     - 0.52%
     - 0.65% (268 delay cells, 180 of them named hold)

The routed lane of run release_1_1b has 653,008 um2 of cells in sign-off,
0.9% below the 658,944 um2 that the outline assumed, in a die of 1,114,049
um2.

Lane pins and grid
~~~~~~~~~~~~~~~~~~

The record streams spread along the north edge by data column, 324 pins on
Metal4 at a 4.09 um step over the width less 20 um at each end
(``flow/hcu_lane/pins.tcl``). An input beat's bits j and j + 64 go to bit j
of two context words, and an output beat takes bit j of the same two words,
so the four pins of column j sit side by side in the order
``rec_in_data[j]``, ``rec_out_data[j]``, ``rec_in_data[j + 64]`` and
``rec_out_data[j + 64]``. Columns 0 to 31 fill the west half of the edge and
columns 32 to 63 the east half. The handshakes and both headers sit between
them, at the middle, so the controls that select a column's context reach
either end over half the width. Each column's context bits, read mux and
output register are then placed under its own pins.

The lane of run lane_closure had the inputs on the west half and the outputs
on the east half, so every context bit and read-mux output crossed the lane.
By column, the routed signal wire fell from 2,384.5 to 2,282.5 mm, the nets
over 1,000 um from 151 to 50 and the longest net from 2,229 to 1,800 um
(``flow/scripts/net_lengths.py``, run lane_columns). The top places its
stream ports above the lane's pins by query, so it follows the new order.

Everything else sits on the south edge at a 4.8 um step. The clock pin is
at the centre (x = 680.40 um in release 1.0, 646.56 um on the release 1.1
outline), with the block time and ``ins_ready`` to its
west and the insertion outputs to its east. The ring entry, ``clk_ring``,
the resets and the test inputs are at the west end and the scan outputs and
ring exit at the east end, so the ring hop to the next lane is short.
Signals route on Metal2 to Metal4, which leaves Metal5 to the grid.

The lane grid has 0.44 um Metal1 rails and a 1.6 um Metal5 strap over every
rail, so each net has a strap every 7.56 um. Metal1 and Metal5 both run
horizontally in the kit, so they meet only through single-cut via stacks,
placed every 24.96 um along each rail, which leave Metal2 to Metal4 free
between them. A pair of 2.0 um Metal4 straps, 1.0 um apart, at each end of
the rows joins each net's Metal5 straps into one piece. The Metal5 straps
are the lane's supply pins.

.. image:: images/hcu_lane_routed.png
   :width: 100%
   :alt: hcu_lane routed, cells by unit: the record buffer under the north
         pins, then the corrector, criterion and ring

The picture shows the routed lane of run lane_signoff by unit, drawn from
its final DEF by ``flow/scripts/layout_picture.py`` (``make lane-picture``),
with fillers and the power grid left out.

Top outline
~~~~~~~~~~~

The top is as wide as four lanes, three 40.32 um channels between them and
west and east margins of 99.6 um, on the site grid. The width is read from
the lane's abstract, so the top follows the lane.

.. list-table::
   :header-rows: 1

   * - Figure
     - Derivation
     - Value
   * - die width
     - 4 x 1,360.80 + 3 x 40.32 + 2 x 99.6
     - 5,763.36 um
   * - die height
     - half the width (2:1)
     - 2,881.68 um
   * - core
     - margins of 10.08 and 11.34 um, 756 rows of 3.78 um
     - 5,743.20 x 2,857.68 um (16,412,228 um2)
   * - die area
     - against the goal of 16,900,000 um2 of the limits
     - 16,608,159 um2, 1.7% below the goal
   * - lane channels
     - the specification's limit is 50 um
     - 40.32 um (``make lane-channels``, run top_regions)

If the lane grew to its own goal (about 1,369.3 um wide), the same rule
would give a top of about 5,797 by 2,899 um and 16,805,000 um2, still inside
the top's goal.

From the north edge down, the stack is a 12.66 um die margin, an 18.90 um
gap that keeps two rows for the stream port buffers outside the lanes'
10.08 um halo, the lanes (907.20 um, y = 1,942.92 to 2,850.12 um), a
378.00 um band for the queue logic, the upper bank row (336.46 um), the
151.20 um bank channel and the lower bank row (336.46 um, y = 740.80 to
1,077.26 um). That leaves 729.46 um of core below the banks, which the 2:1
ratio fixes rather than the content. The routed top holds about 6,700,000
um2 of cells, lanes and banks, 40.8% of the core, of which about 477,000 um2
are the top's own standard cells (run top_regions).

The lanes sit in one row along the north edge, lane 0 at the west, all R0,
with their origins at x = 99.36, 1,500.48, 2,901.60 and 4,302.72 um. Each row
of eight banks (236.8 by 336.46 um) runs from x = 1,723.62 to 4,040.26 um
with 60.32 um gaps, centred on the die, so that the gap between banks 3 and
4 lies on the die centre. The upper row is R0 with its pins on its south
edge and the lower row MX with its pins on its north edge, so both face the
bank channel, where the queue keeps its bank registers. The channel between
lanes 1 and 2 lies on the die centre and carries the issue path.

Release 1.1 keeps the rule, and the top follows the smaller lane of the
release 1.1 flow. The figures below are from run release_1_1b, the release
run of release 1.1 (runs/release_1_1.rst). The regions, banks, pins,
channels and trunk are found by query as before.

.. list-table::
   :header-rows: 1

   * - Figure
     - Derivation
     - Run release_1_1b
   * - die width
     - 4 x 1,292.64 + 3 x 40.32 + 2 x 99.6, on the site grid
     - 5,491.20 um
   * - die height
     - half the width (2:1)
     - 2,745.60 um
   * - core
     - margins of 10.08 and 11.34 um, 720 rows of 3.78 um
     - 5,471.04 x 2,721.60 um (14,889,982 um2)
   * - die area
     - against the release 1.1 goal of 15,500,000 um2
     - 15,076,639 um2, 2.7% below the goal (release 1.0: 16,608,159 um2)
   * - lane channels
     - the specification's limit is 50 um
     - 40.32 um
   * - lanes
     - origins at x = 99.36, 1,432.32, 2,765.28 and 4,098.24 um, y = 1,852.20 um
     - 861.84 um tall, y = 1,852.20 to 2,714.04 um
   * - banks
     - rows of eight centred on the die, 60.32 um gaps
     - x = 1,587.78 to 3,904.42 um; upper row from y = 1,137.74 um (R0),
       lower row from y = 650.08 um (MX)
   * - top's own standard cells after routing
     - flow's final report
     - 423,681 um2; cells, lanes and banks 41.4% of the core

Top placement regions
~~~~~~~~~~~~~~~~~~~~~

The top's standard cells follow the data flow in three regions
(``flow/dinant_hcu/regions.tcl``), which guide global placement and are
removed before legalization:

.. list-table::
   :header-rows: 1

   * - Region
     - Extent (um)
     - Units
   * - bank channel
     - x = 1,470.24 to 4,292.64, y = 1,088.64 to 1,217.16
     - walk, write buffer, bank wrappers
   * - band
     - x = 1,470.24 to 4,292.64, y = 1,576.26 to 1,931.58
     - level tables, insertion and populations of the queue, block timer,
       core reset synchronizer
   * - ring
     - x = 99.36 to 1,469.76, y = 1,576.26 to 1,931.58
     - top ring node, ring reset synchronizer

The walk and write buffer read and write all 16 banks, so they sit between
the rows, whose pins face them. The block timer takes the walk's issue index
and drives the issue stream, whose pins are at the die centre. The ring
node's widest interface is the 240-bit population snapshot from the queue,
while its ring ports have 18 ns of budget, so it sits beside the band under
lane 0, on the way to the ring ports and to lane 0's ring input. Each region
runs between the inner edges of lanes 0 and 3 (or from lane 0's west edge),
inside the macros' halo. None contains a macro, because the global placer
takes a region's whole rectangle as free space.

The band was 249.48 um at first, and the placer spread the level tables
over 1,200 um of it, which left the insertion logic's enables of the level
clock gates 0.51 ns late after the tree. The gaps between banks were 20.16
um, and global routing took the band-to-channel nets, about 760 of them,
around the bank rows, up to 0.56 pF each. Both were widened for this
(run top_regions).

Spare cells
~~~~~~~~~~~

From release 1.2 both levels carry islands of spare cells, so that a later
change to the control logic can be made in the metal layers alone. An
island is one fixed mix of the kit's small cells: two each of
``sg13g2_nand2_1``, ``sg13g2_nor2_1`` and ``sg13g2_inv_1``, and one each
of ``sg13g2_mux2_1``, ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``,
``sg13g2_xor2_1`` and ``sg13g2_buf_4`` (105.2 um2). Their 22 inputs are
tied low through three ``sg13g2_tielo`` of the island's own, their outputs
are left open, and the gates and tie nets are dont_touch, so that repair
leaves them alone. Every second island also holds one ``sg13g2_sdfrbpq_1``,
the design's scan flop, with a fourth tie for its data, scan, reset and
clock pins. The flop is not dont_touch, because the tree builder stops on a
dont_touch flop, and it joins no scan chain. Instances are named
``spare_N_CELL_K`` by island N.

The placement stage puts the islands down after global placement and
before the tree (``flow/scripts/spares.tcl``), FIRM on legal sites, so that
the incremental placement and legalization that follow move the other cells
around them. An island keeps four rows from the core's edges, clear of the
port buffers, and at the top clear of the macros' halo. The islands stand
on a staggered lattice: rows ``spare_row_pitch`` apart, islands
``spare_island_pitch`` apart in a row, with odd rows offset by half a
pitch, which puts every point of the core within about the row pitch
(Manhattan) of a lattice point. A point with no register within
``spare_reach`` gets no island.

.. list-table::
   :header-rows: 1

   * - Level
     - Lattice (rows, islands)
     - Islands
     - Cells
     - Area
     - Share of standard cells, routed
     - Farthest register from an island
   * - ``hcu_lane``
     - 110 um, 220 um; islands at the points
     - 55, 27 with a flop
     - 824
     - 8,896 um2
     - 1.35%
     - 108.9 um (at most 110)
   * - ``dinant_hcu``
     - 200 um, 400 um; islands at the registers' centres
     - 37, 18 with a flop
     - 554
     - 5,973 um2
     - 1.39%
     - 212.0 um (at most 220)

In the lane the lattice is fitted to the core as 104.9 by 212.1 um. Of its
59 points, 55 have a register within 110 um, and every register of the
routed lane lies within 108.9 um of an island's outline (build b17, as
every figure of the table). The
top has registers only in the bank channel, the band, the ring node's
region and under the issue pins, so each of its islands stands at the
centre of the registers nearest its lattice point, and its bound is 220 um.
Lattice points with a register within 200 um get an island. A keep
distance of 220 um gave 43 islands and 1.61% of the cells in the first top
of build b17, over the bound.
A square grid at the lane's reach would have taken about 117 islands and
the lane's cells over 670,000 um2 (design review, R19).

The floorplan check (``make lane-check top-check``) and ``make
spare-islands`` on the routed levels check the mix, the ties, the open
outputs, dont_touch and the reach, and the area report gives the spare
class and holds it to 1% to 1.5% of the standard-cell area. The island
flops add 27 registers to the lane and 18 to the top, outside the
chains, with their clocks tied low. The lane's growth factor became 1.135
with the islands (Lane outline), which keeps its 222 rows.

.. image:: images/hcu_lane_routed_1_2.png
   :width: 100%
   :alt: hcu_lane of build b19 routed, cells by unit, the spare islands in black

.. image:: images/dinant_hcu_routed_1_2.png
   :width: 100%
   :alt: dinant_hcu of build b19 routed, the spare islands in black in the
         band, the bank channel and the ring node's region

The pictures show the routed lane and top of build b19, drawn from their
final DEF by ``flow/scripts/layout_picture.py`` (``make lane-picture
top-picture``), with the spare islands in black. The lane's islands stand
in rows across the whole core. The top's follow its registers.

Top pins and grid
~~~~~~~~~~~~~~~~~

Each lane's stream ports go on the north edge straight above the lane's own
pins, on Metal4, so a stream crosses the margin on one wire. The reserved
output header bits, which the top ties to zero, are found by name and placed
above their lane pins as well. The issue stream sits at the die centre at a
1.92 um step, above the channel between lanes 1 and 2. Clocks, resets, test
and ring enter on the west edge on Metal3 at a 4.2 um step, from
``clk_core`` at y = 1,913.10 um (about 30 um below the lane row, where the
clock trunk starts) down to y = 1,614.90 um. Signals route on Metal2 to
Metal5.

The top grid has 0.44 um Metal1 rails under 2.2 um TopMetal1 (vertical) and
TopMetal2 (horizontal) straps, with a strap of each net every 50.4 um,
joined to the rails by via stacks. TopMetal1 runs across every lane and
crosses every lane strap, which joins it to the lane's Metal5 supply pins.
Over the banks, 2.0 um Metal5 straps on a 10.08 um pitch cross the banks'
Metal4 supply pins and join TopMetal1. The TopMetal1 and TopMetal2 straps
are the unit's supply pins.

IR drop
~~~~~~~

The static drop of a cell in a lane is the top's drop to the lane's straps
plus the lane's own drop from its straps, so the specification's 3% per
rail is split into 1.5% for the lane, judged in its own run from its strap
pins, and 1.5% for the top, judged with the lanes as blocks.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Worst static drop, release 1.1
     - Worst static drop, release 1.0
   * - ``hcu_lane``
     - 1.5%
     - 0.119% on VDD (1.42 mV) and 0.101% on VSS (1.21 mV) at 26.16 mW on
       the func workload (run release_1_1b)
     - 0.100% on VDD (1.2 mV) and 0.093% on VSS (1.1 mV) at 31.56 mW on the
       func workload (run release_1_0)
   * - ``dinant_hcu``
     - 1.5%
     - 0.059% on VDD (0.70 mV) and 0.059% on VSS (0.71 mV) (run
       release_1_1b)
     - 0.074% on VDD (0.89 mV) and 0.067% on VSS (0.81 mV) (run
       release_1_0)

Clocking
--------

Lane tree
~~~~~~~~~

Each lane builds its own trees from its ``clk_core`` and ``clk_ring`` pins
(``flow/cts.tcl``). Before the tree is built, the port registers of each
clock are split into a north group (record ports) and a south group
(insertion, block time and ring ports), and each group hangs on an
``sg13g2_buf_8`` at its centre. The tree builder balances these compact
subtrees against the rest of the tree. One subtree across both edges had
left the queue ports 0.36 ns behind the record ports. The tree builder then
works from ``sg13g2_buf_2``, ``sg13g2_buf_4`` and ``sg13g2_buf_16``, with
leaf clusters of at most 8 sinks within 100 um and a buffer every 150 um,
because the kit's fanout limit of 8 also holds on clock nets. No non-default
rule is applied. A clock net that still drives more than 8 loads after the
build is split by cloning its driver (``flow/scripts/clock_fanout.tcl``),
which the gated root with 16 loads of run lane_closure needed. The 66 clock
gates of a lane are ``sg13g2_slgcp_1``, and the port registers are never
behind one.

The tree builder does not balance the subtrees behind clock gates against
the rest, and in the lane the gated record-buffer words arrived early
against the corrector registers that write them. Every leaf (a buffer or
clock gate that drives registers) whose registers arrive more than 0.10 ns
before the upper quartile of the leaves therefore gets delay cells at its
clock input, in up to four rounds (``flow/scripts/clock_balance.tcl``, used
by both levels). The lane of run lane_columns took 3 of them.

Release 1.1 builds the lane's tree in another way (``clock_leaves grouped``
in ``flow/hcu_lane/config.tcl``; release 1.0's tree, described above, is
``clock_leaves builder``). Release 1.0's builder left 1,020 leaves of 5.0
sinks on average, every one an ``sg13g2_buf_16``, and its tree took 79,830
um2, 10.9% of the lane's cells. In release 1.1:

* the clock gates are first moved to the centre of their registers;
* the registers of each clock net are cut into groups of at most 8, of equal
  size, by halving along the longer side of their spread
  (``flow/scripts/clock_leaves.tcl``), and each group gets a leaf at its
  centre: ``sg13g2_buf_4``, or ``sg13g2_buf_8`` where the group spreads over
  more than 250 um (half perimeter), and ``sg13g2_buf_16`` of equal size on
  the port-register nets, whose window is the narrow one. On ``sg13g2_buf_4``
  alone, 9 wide leaves gave clock slews of up to 229 ps at the typical
  corner against sign-off's 150 ps (build b13);
* a gated net of up to 8 leaves gets a single ``sg13g2_buf_8`` after its
  gate; the larger gated nets, the clock ports' nets and the ``clk_core``
  port roots' nets get the builder's levels above the leaves, on
  ``sg13g2_buf_2`` and ``sg13g2_buf_16``, at most 8 loads a buffer;
* the ring's port root is taken out once its 18 registers are in 3 leaves,
  and the leaves hang on the ``clk_ring`` net, where the builder balances
  them with the ring's other leaves (since 0cffd12). The builder takes a
  root as one sink and does not see the levels below it: with the root, the
  ring's output registers came 0.33 ns after the ring's mean arrival in the
  routed lane of run release_1_1, and the flat port-register spread of
  ``clk_ring`` was 0.3948 ns against 0.3 ns (runs/release_1_1_first_run.rst,
  Lane clk_ring port skew and the port-register spread);
* the balance carries the gaps of the early leaves up the tree and puts one
  delay cell in front of the highest cell that a whole early subtree
  shares (``balance_subtrees``); leaf by leaf, the same gaps took 645 cells in
  place of 288 (trial lane_s1).

The trials that decided these settings, the failed ones too, are in
runs/lane_tree_trials.rst, and the full builds in
runs/release_1_1_builds.rst. The release run of release 1.1, release_1_1b,
rebuilt the lane of build b16 byte for byte (runs/release_1_1.rst). Its
figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run release_1_0)
     - Release 1.1 (run release_1_1b)
   * - clock-tree cells (buffers, gates, delay cells, dummy loads)
     - 79,830 um2, 1,876 cells
     - 25,204 um2, 1,170 cells (bound 30,000 um2)
   * - clk_core mean arrival, skew (sign-off, slow corner)
     - 2.124 ns, 0.257 ns
     - 1.989 ns, 0.337 ns
   * - port skew of clk_core and clk_ring, slow corner; clock slew, typical
       corner (sign-off)
     - 0.165 ns, 0.020 ns; 83.9 ps
     - 0.120 ns, 0.046 ns; 123.6 ps (limits 0.3 ns, 0.8 ns; 150 ps)
   * - clk_core port-register window (flow, slow corner)
     - 0.208 ns
     - 0.152 ns
   * - published latency, clk_core and clk_ring
     - 1.693 ns, 0.660 ns
     - 1.680 ns, 0.686 ns
   * - power at the sign-off workload (sign-off)
     - 31.56 mW
     - 26.16 mW

The skew grows from 0.290 ns at the tree stage to 0.337 ns after routing,
inside the 0.35 ns share that was derived for release 1.0's tree (Budgets),
but it depends on the route of a few clock-gate nets. In the first release
run, release_1_1, the same ``clk_core`` tree gave 0.495 ns. A probe of that
lane traced most of the growth to one net, the clock gate output of a
record-buffer word (``g_context[2].g_word[2]``), which the router had taken
over 175.8 um for a half-perimeter of 108 um. The weak ``sg13g2_slgcp_1``
gate's output slew was 0.345 ns, and the word's 64 registers were the
lane's latest by 0.167 ns (runs/release_1_1_first_run.rst, Lane clock
skew). In run release_1_1b, with the ring's port root taken out and the
``clk_core`` tree otherwise the same, that net is routed at its
half-perimeter (108.0 um). The tree is sensitive to such a detour because
each gated root stands at the mean of its leaves, up to 108 um from its
gate. Placing the gated root at the gate's pin, and reporting the skew on
the route stage's extraction, would address it. Neither is in the flow of
release 1.1. A trial after the release that placed the gated roots at the
gates' pins gave a routed lane skew of 0.263 ns, but the top built on it
at the same time stopped in its route stage (runs/gated_root_trial.rst).

The lane publishes one clock latency, the mean ``clk_core`` arrival at its
registers at the slow corner, with ``flow/views.tcl`` and beside its timing
views (``hcu_lane_latency.txt``). It is measured on the routed database
without the SDC's driving cell on the clock pin, because in the top the pin
is driven by the trunk. The sign-off command measures the same mean with the
SDC's ``sg13g2_buf_2`` on the pin, which accounts for the 0.309 ns between
the two figures of the table above (1.989 ns against the published 1.680
ns; 0.431 ns in release 1.0).

Top trunk and branches
~~~~~~~~~~~~~~~~~~~~~~

``clk_core`` enters on the west edge and runs as a hand-placed trunk
(``flow/top_cts.tcl``). A buffer beside the port starts it, and
``sg13g2_buf_16`` buffers at most 500 um apart carry it to a tap 24 um below
the lane pins, midway between the clock pins of lanes 1 and 2, which is the
die centre. The tap splits west and east, with buffers at most 500 um apart,
to points midway between the pins of lanes 0 and 1 and of lanes 2 and 3.
Each of those splits to its two lanes with buffers at most 375 um apart, the
last one under the lane pin. The four branches are equal by construction.
The trunk buffers are placed at computed points, legalized and then fixed,
and the nets between them are given to no tree build.

One more buffer, 12 um under the tap, feeds four branches of the top, each
from a buffer of its own: the registers of the band, the registers of the
bank channel, the 16 banks' clock pins, and the top's port registers, which
hang on a buffer at their centre. The channel's branch and the banks' run
straight down the gap between banks 3 and 4 at the die centre. On one tree
for band and channel, the builder joined the two by nets across the upper
bank row, which global routing took around the banks at up to 0.5 pF, and
the band's west leaves came 1.8 ns late. The tree builder builds the trees
below these buffers and behind the top's clock gates. The leaves are then
balanced as in the lane, but to the latest leaf rather than to the upper
quartile, since the top's register trees span the band and the channel.
Each branch is then delayed on its own, one delay cell at a time, until its
mean arrival meets the lane flops, that is, the mean lane pin arrival plus
the published lane latency. A cell that would overshoot by more than it
gains is left out. The banks have their own branch because on one tree with
the registers their clock pins came 0.2 to 0.7 ns before the registers and
the lane flops, the flat skew miss of run top_backend. The port registers
have theirs so that they sit at the mean arrival from which the port
budgets count. The tree builder balances only a clock that is defined at
the root it builds from, so each clock is defined at its top branch for the
build and at the port again afterwards.

``clk_ring`` takes the same form. Its trunk runs from the west port 6 um
below the ``clk_core`` trunk to a tap midway between the ring clock pins of
lanes 1 and 2 (x = 2,307.6 um), with equal branches to the four lanes' ring
clock pins and a branch for the top ring node's registers, which is delayed
to the lanes' ring registers (the lane pin arrival plus the lane's
published ``clk_ring`` latency, 0.686 ns in run release_1_1b and 0.660 ns
in run release_1_0). With the builder's own tree the
ring pins were 0.165 ns apart and the top's ring registers 0.70 ns after
the lanes' (run top_signoff).

The branches are delayed on placement estimates, and extracted they moved
apart: the channel's registers came 0.34 ns after the band's, the port
registers 0.45 ns after, and the west lanes' pins 0.10 ns after the east
lanes' (run top_regions). The post-route ECO therefore balances the clocks
again on the extracted parasitics (``flow/dinant_hcu/eco_clock.tcl``). The
last buffer of each lane branch takes the size, of ``sg13g2_buf_16``,
``sg13g2_buf_8`` and ``sg13g2_buf_4``, that brings each clock's four lane
pins nearest together. Then each branch's delay cells take the sizes that
bring its mean arrival nearest the lane flops', and a branch still early by
more than 0.1 ns gets one more cell. The ECO places the changed cells and
routes their nets again like any other change.

In release 1.1 the trees below the branch buffers follow the lane's rules
(``clock_leaves grouped`` in ``flow/dinant_hcu/config.tcl``): leaves by
grouping on ``sg13g2_buf_4`` (``sg13g2_buf_8`` over 250 um,
``sg13g2_buf_16`` on the port-register branch), clock gates moved to their
registers, a single ``sg13g2_buf_8`` after each gate of up to 8 leaves,
builder levels on ``sg13g2_buf_2`` and ``sg13g2_buf_16``, and the balance by
subtrees, still to the latest leaf. The latest leaves are those behind the
four ``g_batch`` load gates of the queue; leaf by leaf, the balance to them
took 1,012 cells, by subtrees 367 (runs/top_tree_trials.rst). The trunk, the
lane branches and the branch delays are as above. The router keeps 0.30 of
Metal3 back at the top in place of the placer's 0.50: with 0.50, global
routes across the bank channel went round the lower bank row, the channel's
registers were clocked 0.6 ns after the band's at the fast corner, and the
route stage's hold repair met 563 failing endpoints. In run release_1_1b:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run release_1_0)
     - Release 1.1 (run release_1_1b)
   * - clock-tree cells at 6_final
     - 57,879 um2
     - 26,534 um2, 1,218 cells
   * - ties
     - 3,981
     - 741
   * - clk_core mean arrival, skew of the top's registers, slow corner
     - 3.710 ns, 0.258 ns (sign-off)
     - 3.691 ns, 0.401 ns (sign-off)
   * - lane flops that the top balanced to at the tree stage
     - pins plus 1.693 ns
     - pins plus 1.680 ns (3.932 ns)
   * - flat ``clk_core`` insertion, skew, port-register spread, lane pins
     - 4.135, 0.345, 0.298, 0.019 ns
     - 4.143, 0.476, 0.203, 0.019 ns
   * - flat ``clk_ring`` insertion, skew, port-register spread, lane pins
     - 2.658, 0.151, 0.150, 0.062 ns
     - 2.816, 0.258, 0.110, 0.034 ns
   * - flat setup (slow), hold (fast)
     - +0.1278, +0.0518 ns
     - +0.0362, +0.0428 ns

The release 1.1 flat figures are from ``make flat-timing`` in run
release_1_1b (FLAT TIMING PASS), with the port registers that Lane defines,
413 a lane. Release 1.0's port-register spreads are on the same port
registers, timed on its databases after the release
(runs/release_1_1_first_run.rst). Run release_1_0 judged only the flow's
narrower set, 349 a lane, and gave 0.265 and 0.122 ns. The flat
``clk_core`` skew, 0.476 ns against the limit of 0.6 ns, runs from the
lanes' earliest registers, the criterion's ``u_root_den`` exponent
registers at 3.470 ns, to the top's latest, the walk's registers in the
bank channel at 3.946 ns. The lane's skew, 0.337 ns in sign-off, is inside
its 0.35 ns share of the table below, and the limit across both levels
holds with 124 ps to spare. On the extraction the top's channel branch is
clocked 0.22 ns after its band, which sets its own skew of 0.401 ns
(runs/release_1_1.rst, Top register skew).

Every bank read-data output drives a buffer beside its pin first, in the
bank channel that the pins face, and the stub between them is kept from
repair. The wires to the queue logic had loaded these outputs with up to
88.5 fF against the banks' 64 fF (run top_backend).

The plan split the 5.1 ns insertion limit into 2.3 ns from the port to the
lane pins and 2.4 ns inside the lane, and the 0.3 ns arrival spread at the
four lanes' port registers into 0.1 ns between lane pins and 0.2 ns among a
lane's port registers. The signed-off lane is over two of those shares: its
insertion delay is 2.540 ns with the SDC's ``sg13g2_buf_2`` on its clock
pin, and its port-register window is 0.208 ns (run lane_columns). The
shares are therefore derived again from the design as built, so that the
limits across both levels still hold. The top's trunk reaches the lane pins
in 2.04 ns at most, flat, and the balanced lane pins spread 0.060 ns at
most, flat (run top_regions). The arrival spread at the lanes' port
registers is 0.286 ns, flat, of which 0.034 ns is between the lane pins.

.. list-table::
   :header-rows: 1

   * - Limit across both levels
     - Top's share
     - Lane's share
     - Margin
   * - insertion delay, 5.1 ns
     - 2.3 ns, port to lane pins
     - 2.7 ns, lane pin to flops
     - 0.1 ns
   * - skew, 0.6 ns
     - 0.08 ns between the four lane pins, top sinks inside the lane window
     - 0.35 ns inside the lane
     - 0.17 ns
   * - arrival spread at the lanes' port registers, 0.3 ns
     - 0.08 ns between the four lane pins
     - 0.22 ns among a lane's port registers
     - none

``make flat-timing`` judges the lane-pin spread against the top's 0.08 ns
share and the three limits across both levels. All figures are at the slow
corner except the clock slew.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit or share
     - Value
     - Run
   * - lane insertion delay, flow report, with ``sg13g2_buf_2`` on the pin
     - 2.7 ns
     - 2.288 ns (2.408 ns)
     - release_1_1b
   * - lane mean arrival, sign-off, with ``sg13g2_buf_2`` on the pin
     -
     - 1.989 ns (2.124 ns)
     - release_1_1b
   * - published lane latency, from the routed lane's database
     -
     - 1.680 ns ``clk_core``, 0.686 ns ``clk_ring`` (1.693 ns, 0.660 ns)
     - release_1_1b
   * - lane skew, sign-off
     - 0.35 ns
     - 0.337 ns (0.257 ns)
     - release_1_1b
   * - lane ``clk_core`` port skew, sign-off (farthest port register from the mean)
     - 0.3 ns in sign-off
     - 0.120 ns (0.165 ns)
     - release_1_1b
   * - lane port-register window, flow report (earliest to latest)
     - 0.22 ns
     - 0.152 ns (0.208 ns)
     - release_1_1b
   * - lane clock slew, sign-off, typical corner
     - 150 ps
     - 124 ps (84 ps)
     - release_1_1b
   * - ``clk_core`` at the lane pins, flat
     - 2.3 ns
     - 1.910 to 1.929 ns (1.970 to 2.004 ns)
     - release_1_1b
   * - ``clk_core`` spread between lane pins, flat
     - 0.08 ns
     - 0.019 ns (0.019 ns)
     - release_1_1b
   * - ``clk_ring`` spread between lane pins, flat
     - 0.08 ns
     - 0.034 ns (0.062 ns)
     - release_1_1b
   * - insertion delay across both levels, flat
     - 5.1 ns
     - 4.143 ns (4.135 ns)
     - release_1_1b
   * - ``clk_core`` skew across both levels, flat
     - 0.6 ns
     - 0.476 ns (0.345 ns)
     - release_1_1b
   * - ``clk_ring`` skew across both levels, flat
     - 0.6 ns
     - 0.258 ns (0.151 ns)
     - release_1_1b
   * - arrival spread at the four lanes' port registers, flat
     - 0.3 ns
     - 0.203 ns ``clk_core``, 0.110 ns ``clk_ring`` (0.298 ns, 0.150 ns)
     - release_1_1b

Figures in brackets are release 1.0's (run release_1_0), its port-register
spreads on the port registers that Lane defines, as above.

The lane's insertion delay counts the SDC's driver on the clock pin, which
adds 0.309 ns to the mean arrival (1.989 ns against the published 1.680
ns; 0.431 ns in release 1.0), while in the top the trunk drives the pin. In run top_regions the lane
registers arrived about 1.5 to 1.8 ns after their lane pin in flat timing,
close to the 1.711 ns that the top then balanced to. ``make
flat-timing`` scales each level's extraction by sign-off's capacitance
factor at the slow and the fast corner and times both modes.

Budgets
-------

Port budgets are given as delay outside the level and count from the mean
clock arrival at the level's registers, which is the sign-off command's
rule (``at_mean_arrival`` in the SDC). The insertion delay inside a level
therefore does not come out of its port budgets. This holds because the chip
balances its tree to the unit's mean clock arrival and the top balances its
own to the lane's published latency, so the registers on both sides of a port
are clocked at the same mean time. It is also why the review cases on output
delays and hold at the record ports (S1 and S3 in Design review) need no
fix. The port registers must then sit near the mean, which the lane's
ungated port subtrees provide.

The top's port budgets are those of the specification: 4.5 ns on the record
streams, 5.0 ns on the issue stream, 18 ns on the ring, 45% of the period on
the scan ports and 18 ns on every port in the shift mode, with
``sg13g2_buf_2`` driving every input and 20 fF on every output. Each port's
budget is given in the Dinant-HCU interface, Ports.

Partition budgets
~~~~~~~~~~~~~~~~~

The lane's budgets follow from the top's, and each leaves the other side of
its boundary its own share and the top's wiring in between. At a boundary
the lane side takes the period less the 0.3 ns setup uncertainty and its
budget, a top port takes its own budget, and the two, with the top's wire and
a clock offset of 0.08 ns, must fit in the period less the uncertainty. The
offset is the spread allowed between the four lane clock pins. It bounds the
difference between the two levels' mean register arrivals, because the top
balances its registers to the lane pins plus the lane's published latency.

A record stream crosses the top's north margin on one wire and a port buffer,
so the lane gets 0.5 ns more than the top port for the wire and the offset,
5.0 ns outside the lane against the top's 4.5 ns and 18.5 ns in the shift
mode against 18 ns. The
ring hop from one lane to the next is one 40 ns ``clk_ring`` period, shared
as 19 ns outside the receiving lane's ``ring_in`` pins and 21 ns outside the
sending lane's ``ring_out`` pins. The two lanes then take 20.7 and 18.7 ns,
which leaves 0.3 ns for the 40.32 um channel and the offset. Lane 3's ring
output drives the top's ``ring_out`` ports on the west edge, about 5.4 mm
away, and its 21 ns hold the top port's 18 ns and up to 3.0 ns of top wiring
less the offset. The scan and test pins of every lane reach the west-edge
ports over the top's wiring too, so they get the top port's 45% and 2.5 ns
for the wiring and the offset, which makes 7.0 ns on ``clk_core`` in the
func mode and 20.5 ns on ``clk_ring`` and in the shift mode. The resets are bounded by
``set_max_delay`` at both levels, 10 ns from the top's ports and 7.5 ns from
the lane pins, which leaves 2.5 ns for the wiring. In the shift mode they are
ordinary inputs, at 20.5 ns like the scan pins. ``scan_en`` and
``test_mode`` are held by case analysis in both modes at both levels, so no
path through them is timed and their budgets only constrain the inputs. The
top's scan-enable tree reaches the lane pins more than 2.5 ns after its
port, and the time that ``scan_en`` needs to settle between shift and
capture is the tester's (Known weaknesses). Minimum delays are 0 ns
everywhere.

Every input is driven by ``sg13g2_buf_2``, as the top's ports are. The
record outputs drive 20 fF, as at the top's ports, since the top joins them
to its ports over the north margin alone. The other outputs drive the top's
wiring: the ring exits and the scan outputs 0.35 pF, the insertion outputs
0.45 pF. The lane's timing views carry these loads as the outputs'
``max_capacitance`` (``flow/views.tcl``), so the top's repair buffers each
such net to stay within it and the top's sign-off checks it, and the lane's
own timing of those outputs holds in the top.

The insertion and block-time ports are registered at both ends, and the top
side takes 7 ns of the period because it crosses the bank band and fans
``ins_ready`` and ``block_time`` out to four lanes, which leaves 3 ns for the
lane side. These ports and lane 0's ring input, which the top's ring node
drives, meet top registers, so the top's own sign-off times those paths
whole with the lane's timing views and they are no budget boundary.

The boundary check, ``make budget-boundaries``, proves every boundary in
both modes from the measured wires of the routed top.
``flow/handoff/top_wires.tcl`` times each connection from its driving pin to
its receiving pin over the top's nets and repeaters, at the slow corner with
the top's extraction and derates, and ``flow/handoff/boundaries.py`` holds
the worst wire of each group against the boundaries listed in
``flow/handoff/boundaries.toml``, with both levels' budgets as their
sign-off configurations bind them. It lists ``scan_en`` and ``test_mode``
as held once it has found their case analysis in both levels' SDCs, and it
holds each lane output's load budget against the most that the routed top
joins to it, pins and extracted wire. ``make budgets`` runs the check first
and refuses to write the table when a boundary or a load does not fit.
``make budget-boundaries-fails`` shows it failing on lane budgets that leave
the top no wiring and load every output with 20 fF. The budgets are set in
``constraints/hcu_lane.sdc`` and ``constraints/hcu_lane_shift.sdc`` and held
to the limits by the lane's sign-off ``sdc`` check.

The table is the partition budget of ``hcu_lane``. It is generated with its
hand-off copy, ``doc/partition_budgets.csv``, by ``make budgets`` from
``flow/handoff/partition_budgets.toml``, which holds every row with the
report and item that its result is read from. The Result and Run columns
give the current figure and the run that made it.

.. include:: partition_budgets.rst

Inside the lane, the crossings between ``clk_core`` and ``clk_ring`` are
bounded by one ``clk_core`` period with ``set_max_delay
-ignore_clock_latency`` and have no hold check. They are not port budgets and
need nothing from the top.

Timing closure
--------------

Both levels are built by the same stages, one script each: synthesis,
floorplan, placement, clock tree, routing, the post-route ECO and the final
database (``flow/backend.mk`` from the clock tree on). Timing is repaired at
placement, after the clock tree and after global routing, on estimated
parasitics. Nothing is repaired inside the routing stage after detailed
routing, because the three ways of doing so that run lane_closure tried all
failed. The routed database is repaired only by the ECO stage, on its own
extracted parasitics.

Wire RC calibration
~~~~~~~~~~~~~~~~~~~

The repairs before detailed routing are only as good as the wire estimate
they use. With the platform's RC the lane's global route read +0.02 ns after
repair against -0.73 and -2.06 ns extracted after detailed routing (run
lane_closure). The flow also read the nominal extraction at every corner,
while sign-off scales the extraction's capacitance by 1.12 at the slow
corner and 0.88 at the fast one, since the kit's extraction rules are
nominal only.

``flow/scripts/rc_calibration.py`` fits resistance and capacitance per
micron on each routing layer by least squares over every signal net of
50 um or more, from a level's routed DEF and the OpenRCX SPEF of the same
database, and writes ``flow/LEVEL/wire_rc.tcl``. ``flow/scripts/load.tcl``
applies the fit in every OpenROAD session, at each corner with the corner's
capacitance scale (``wire_cap_scale`` in ``flow/scripts/kit.tcl``: 1.12
slow, 1.0 typical, 0.88 fast). The platform's values stand for the layers
that the fit does not cover. The lane's fit comes from its routed database
of run lane_closure (8,501 nets, 1,634 mm) and the top's from run
top_backend.

========  ========================  ========================
Layer     Platform R and C          Fitted R and C, lane
========  ========================  ========================
Metal2    2.54 ohm/um, 0.169 fF/um  6.06 ohm/um, 0.163 fF/um
Metal3    1.54 ohm/um, 0.183 fF/um  1.03 ohm/um, 0.207 fF/um
Metal4    0.63 ohm/um, 0.166 fF/um  0.91 ohm/um, 0.172 fF/um
signal    2.07 ohm/um, 0.173 fF/um  2.11 ohm/um, 0.191 fF/um
========  ========================  ========================

Metal2's fitted resistance takes in the pin vias, which make up most of its
length. The final stage and the ECO's extraction session extract once at
nominal RC and write that SPEF, then write one SPEF for each corner with its
capacitance scaled by the same factor (``adjust_rc`` in
``flow/scripts/extract.tcl``), and each corner reads its own file.
``adjust_rc`` scales the extracted values, not the last adjusted ones. A
first version that applied the factors one after another wrote the fast
corner at 0.786 of nominal.

On the signed-off lane, ``flow/scripts/rc_compare.tcl`` routes the final
placement globally, times it with the calibrated estimate and sets it beside
the extracted timing of the 20 worst endpoints. The estimate is 0.112 ns
more pessimistic than extraction on average and at most 0.054 ns more
optimistic, and the gap between the global route after repair and the
extracted detailed route is 0.08 ns (+0.053 against -0.029 ns), all from
run lane_columns.

Post-route ECO
~~~~~~~~~~~~~~

The ECO stage (``5_eco``) repairs the routed database on its extracted
parasitics in four OpenROAD sessions. A routed database that meets setup,
hold and the electrical limits on its extraction passes the second session
unchanged, and the last two are skipped.

=======  ================================  ======================================================
Session  Script                            Work
=======  ================================  ======================================================
1        ``flow/scripts/eco_extract.tcl``  extracts the routed database at each corner and keeps
                                           only the SPEF files
2        ``flow/eco.tcl``                  reads the untouched routed database with that SPEF,
                                           repairs slew, capacitance, fanout, setup and hold,
                                           places new and resized cells legally with every other
                                           cell locked, and removes the wires of each net whose
                                           pins changed or moved
3        ``flow/scripts/eco_guides.tcl``   routes the placed database globally and keeps the
                                           guides of the changed nets only
4        ``flow/eco_route.tcl``            gives the changed nets those guides, keeps every other
                                           net's guides and wires, routes in detail and repairs
                                           antennas
=======  ================================  ======================================================

We reached this split in three rounds (run lane_columns). In one session,
an incremental global route on a database read afresh wrote new guides for
every net, and the detailed router then took every net as new (263,735
violations at 60% of its first pass). With the unchanged nets'
own guides put back, its first pass still ended at 517,455. The cause was
the extraction, which rewrites the database's wires and drops the router's
patches, so that a database written after it was routed afresh (526,015
violations in the first pass). The routed lane read afresh with its own
guides routed with no violation. Extraction therefore runs in a session of
its own, and the repair reads SPEF files and never an extracted database.

The timer keeps the extracted parasitics, so the resizer has no estimate of
its own and sizes the buffers that it adds for a wire load. On a routed
database the installed ``repair_timing`` would take its parasitics from the
detailed routing and update each changed net by an incremental global
route, which has nothing to start from in this session: it stopped the
session with a segmentation fault on its first cell sizing (run
signoff_b9457e5). The session therefore runs ``repair_timing`` with the
routed-design check answering no, and the repair stays on the extracted
parasitics. It took
``sg13g2_buf_1``, and on the second build one of those drove its routed
wire in 1.47 ns, which left -0.96 ns after the ECO (run lane_columns). New
buffers are therefore taken to ``sg13g2_buf_4``. A slew left on
the output of a cell with no larger size (``sg13g2_o21ai_1``) gets an
``sg13g2_buf_4`` beside the driver. The new wires broke the antenna rule on
two nets (ratios 209.5 and 227.0), so the route session puts a diode beside
each gate pin that ``check_antennas`` names and routes those nets again, for
up to three rounds.

The lane was closed in two builds (run lane_columns). The first, with the
pins by data column and the calibrated RC, read -0.979 ns extracted after
detailed routing, on the corrector's correction path. The second added the
corrector's read-ahead (see Corrector) at commit c29eda7 and read -0.029 ns,
and the ECO closed the rest. It added 11 cells, resized 1 and routed 408
nets again, and its detailed route ended in four passes (522, 40, 37 and 0
violations) in under 2 minutes.

.. list-table::
   :header-rows: 1

   * - Lane of the second build
     - Setup, slow
     - Hold, fast
     - Electrical violations
     - Run
   * - routed, extracted
     - -0.029 ns
     - +0.060 ns
     - 9
     - lane_columns
   * - after the ECO repair, extracted parasitics on the unchanged nets
     - +0.027 ns
     - +0.060 ns
     - 2
     - lane_columns
   * - after the ECO route, extracted
     - +0.10 ns
     - +0.06 ns
     - 0
     - lane_columns
   * - sign-off
     - +0.0959 ns
     - +0.0627 ns
     - 0
     - lane_signoff

The top of run top_backend was built with the platform's RC and routed
before the ECO stage existed. Its rebuild on the signed-off lane uses the
top's calibrated RC and goes through the ECO stage.

Verification
------------

The reference model comes first. ``model/hcu_model.py`` computes the lane's
arithmetic bit-exactly in Python integers by the Dinant-HCU interface,
Arithmetic, and ``model/hcu_queue_model.py`` gives the queue's issue order.
``tests/test_model.py`` checks the model against numpy, ``math.isqrt`` and
hand-worked values (14 checks pass). The generators ``model/gen_lane_cases.py``
and ``model/gen_top_cases.py`` write the vectors in ``tests/cases``: eleven
lane files with 1,465 records and six top files.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Run
   * - lane bench, 12 runs
     - all pass, ``latency_cycles`` 37, ``interval_cycles`` 12.0
     - lane_signoff
   * - lane bench at FP_ADDERS = 3
     - 10 pass, ``latency_cycles`` 35, ``interval_cycles`` 8.0
     - before commit c29eda7, not repeated on the frozen RTL
   * - lane coverage
     - lines 98.7%, branches 98.3%
     - lane_signoff
   * - lane mutants
     - 30 of 30, and 19 of 20 in control logic
     - lane_signoff
   * - lane mutants, ``--seed 2`` and ``--seed 3``
     - 29 of 30, and 19 of 20 in control logic, in each draw
     - sign-off command, no run record
   * - top bench, 12 runs
     - all pass, ``particle_interval_cycles`` 2.994,
       ``issue_interval_cycles`` 1.000
     - top_regions
   * - top coverage
     - lines 98.65%, branches 98.16%
     - sign-off command, no run record
   * - top mutants
     - 30 of 30, and 20 of 20 in control logic
     - top_regions, and the sign-off command on the present bench
   * - top mutants, ``--seed 2``
     - 28 of 30, and 20 of 20 in control logic
     - sign-off command, no run record
   * - top mutants, ``--seed 3``
     - 27 of 30, and 18 of 20 in control logic
     - sign-off command, no run record
   * - Murphi, message model
     - 1,013,545 states in 16 s, no error, liveness proved
     - ``make model``, no run record
   * - Murphi, pipeline model
     - three sizes, up to 3,103,590 states in 125 s, no error, every cover
       hit
     - ``make model``, no run record
   * - Murphi, fault variants
     - six planted faults, each ends with an error trace
     - ``make model``, no run record
   * - four-state reset check
     - both levels pass, and both fail with the patches in ``tests/cases``
     - CI step, no run record

The RTL is frozen at commit c29eda7, the corrector's read-ahead, which is
the last change to the RTL. The lane's figures come from its whole
sign-off on that RTL (run lane_signoff) and are the same as before the
read-ahead (run lane_closure). The lane's one mutant survivor is, in control logic, adder 0's operand
clock gate held enabled. It is equivalent: adder 0 is a plain three-stage
pipeline, its sum is read only four cycles after a load of the same record
(``rtl/hcu_corrector.sv`` lines 296 to 307, 208, 264 and 328), and the
enable is high in every such load cycle, so the register's extra loads of
zero are never read. This was worked out from the RTL; the sign-off
command's own proof of it did not finish. The two survivors of the lane
sign-off before this one, an operand bit of the criterion's squarer and a
term of the FP32 multiplier's round-up tree, are caught by the
``arithmetic`` run, which holds a record for each partial product of the
squarer at a level boundary where that term decides the new level, and
records that take a corrector product through a round-up carry. The lane's
12 bench runs are ``workload``, ``vectors``, ``boundary``, ``extremes``,
``limits``, ``arithmetic``, ``reset_core``, ``reset_ring``,
``ring_first``, ``commit``, ``backpressure`` and ``framing``, the most the
sign-off command runs. At FP_ADDERS = 3 the same bench was run on a copy of the
package, before the read-ahead. Its ``commit`` run fails there because the
lane drains before the bench's ring write ends, which the run assumes it
does not. The top bench's
runs are ``workload``, ``steps``, ``four_insert``, ``stall_end``,
``backpressure``, ``reset_core``, ``reset_ring``, ``ring_first``,
``high_levels``, ``one_bank``, ``fill_running`` and ``arithmetic``, built
with Verilator as the sign-off command builds them. The four survivors of
the top's earlier sign-offs are caught now. ``arithmetic`` sends 246 records
to every lane: zero-denominator records for the criterion's raise flag, one
record for each term of the criterion's squarer at a level boundary,
records whose sticky bit decides an FP32 adder's rounding for each adder,
operand side and mantissa bit, and the records for the other draws of
mutants described below. ``ring_first`` also sends packets cut short
to the top node and to each lane node, which must change no register and
leave the next packet served, as the Dinant-HCU interface defines for a
packet that loses its last words. The lane's ``ring_first`` run carries the
same cut packets. ``one_bank`` also reports an issue interval
of 1.38 and a particle interval of 2.965 with all traffic in one bank. The
Murphi figures come from ``make -C model/murphi all faults`` with four
threads, and the four-state check is ``scripts/xcheck/run.py`` in Icarus,
which watches every control output for 400 cycles after release.

Two more draws of mutants check the top bench, ``--seed 2`` and
``--seed 3``. On the bench as it stood they caught 25 and 23 of 30, and 19
and 17 of 20 in control logic. The bench now has these checks for their
survivors:

- ``arithmetic`` has 20 more records, built by structural forms in
  ``model/gen_top_cases.py`` that give the model's results bit for bit.
  Nine take the sums A, u and d through a rounding carry out of the
  significand at the exponent fields 100, 127 and 128, so that every bit of
  each adder's exponent is 0 in one carried sum and 1 in another, and the
  increments of each change when any of bits 0 to 7 of the carried exponent
  is inverted. Six sit at a level boundary where bit 8 of one element of the
  first level of the criterion multiplier's carry-save tree, as the second
  level reads it, turns the compare of ETA num against den. The others are
  zero-numerator records, added until 128 records lower their level, so
  that every lane's ``LOWERED`` counter carries into bit 7.
- Lane set D has ``STEP_EXP`` 3, ``POS_SCALE`` -5 and ``VEL_SCALE`` -3,
  with limits 2 and 12 and an ``ETA`` of 0.04, so that with sets A to C
  every bit of the three registers is used at 0 and at 1. ``backpressure``
  runs four steps on set C and then moves to set D. Every register but
  ``STEP_EXP`` is written, then two commits and the ``STEP_EXP`` write go
  back to back. The second commit meets the first one's handshake, which
  stays busy until the acknowledge has crossed back through the ring side's
  synchronizer twice, so it must wait and then send the registers with the
  new ``STEP_EXP``.
- ``workload`` clears ``RUN`` once its step has started and then reads
  ``ISSUED``, ``INSERTED`` and each lane's ``PARTICLES`` 40 times, back to
  back with random gaps, while the step runs. The core loads a snapshot
  when the request reaches it, and the ring side copies it only after the
  acknowledge has come back through its two-stage synchronizer. A node
  reads the copy when the first data word passes, hop + 2 ``clk_ring``
  cycles after the command word enters the top, so every count in the
  value must have risen at least three ``clk_ring`` cycles before that. No
  read may be lower than the one before it. Over eight seeds the design
  keeps at least 100 ns more than this bound.
- ``high_levels`` fills 128 particles into level 11 in place of 40 and
  raises particles 0 to 63 in its first step, so that the next walk of
  level 11 starts its chains from indices with bit 6 set.

With these checks
``signoff run signoff/dinant_hcu.toml --only mutants --seed 2 -j 4``
catches 28 of 30 and 20 of 20 in control logic, the same with
``--seed 3`` catches 27 of 30 and 18 of 20, and the default draw (no
``--seed``) still catches 30 of 30 and 20 of 20. ``--only bench -j 4``
passes 16 of 16 items, with the 12 runs taking 2.3 s in all, and
``--only coverage -j 4`` reaches 98.65% of lines and 98.16% of branches.
``--only gatesim`` was not run on this bench. None of these runs has a run
record. The seven survivors change no output that a test within the
Dinant-HCU interface can reach:

- The overflow branch of the corrector's scale(A, 1) held off
  (``--seed 2``) changes only a record whose 2A reaches 2^128, and the
  interface leaves the outputs of a record whose corrector operations
  overflow unspecified. Coverage reports the branch as never taken.
- The read enable of bank 5 held at 1 (``--seed 2``) turns each write into
  a write-through read. The walk selects a bank's output only two cycles
  after its own read of that bank (``rtl/hcu_walk.sv``, bank output
  registers and select), and the write buffer never writes a bank in a
  cycle in which the walk reads it, so the data after a write is never
  selected.
- Bank enables that ignore ``test_mode`` (``--seed 3``) differ only while
  ``test_mode`` is high. The func mode holds it low, and the interface
  defines no port behaviour for it in the other modes.
- ``core_load`` without its reset (``--seed 3``) can apply a set captured
  while the core is in reset. ``config_ready`` stays low until the fetch
  after the release, whose own ``core_load`` applies the fetched set, so no
  record is corrected with the earlier one.
- Bit 4 of the zero that the record buffer's step scaling returns on an
  underflow, inverted (``--seed 3``), gives a word with a zero exponent
  field, which both FP32 adders read as zero. The scaled J0 goes only to
  the sums u and d.
- The partial register of the criterion's magnitude unit loaded in every
  cycle (``--seed 3``, control) takes its extra loads only after each
  magnitude has been read and before the next vector's first load
  overwrites it.
- ``ring_load`` without its ``!request`` term (``--seed 3``, control)
  loads the transfer registers again in the ring cycles before the ring
  side sees the acknowledge. With ``clk_core`` at 10 ns the core has
  captured the set by then. The extra load takes up only a commit that
  arrives in those cycles, and since every write and commit is a packet of
  three words, no register can have changed since the set on its way was
  loaded, which is the set that commit would send.

Two more draws of mutants check the lane bench, ``--seed 2`` and
``--seed 3``. On the bench as it stood they caught 23 and 26 of 30, and 18
of 20 in control logic each, and the bench now has a check for every
survivor that a test can reach. The ``arithmetic`` run has 130 more records,
aimed at single nets by structural forms of the units in
``model/gen_lane_cases.py``, which give the model's results bit for bit and
can read one net wrongly. They cover the sticky bit of both FP32 adders for
every operand side and mantissa bit (missed at a shift of bit + 4, counted
early at a shift of bit + 1 or bit + 2, or counted as one when the bit is
clear), a term of the FP32 multiplier's last carry-save stage, two nets of
the criterion's narrow multiplier and the magnitude adder's alignment
distances from 32 to 272, where one of the distance bits 5 to 8 alone drops
the smaller square. Each criterion record
sits at a level boundary with an ETA of its own, as the squarer's records
do. The generator finds no record for a missed or phantom sticky bit of
mantissa bits 21 to 23, nor for bit 22 counted early at bit + 2, and prints
those cases. At bit + 3 a bit counted early is the sticky bit anyway.

The ``commit`` run ends with three commits while ``clk_core`` runs at
100 ns, slower than ``clk_ring``, each followed at once by an ETA write that
must wait for the next commit. A request that is not held until it is
acknowledged can then fall between two ``clk_core`` edges, and transfer
registers that follow the ring side after a commit are captured with the
later write. The two clocks are asynchronous, so the handshake must work at
any ratio, but at 10 ns the core sees every request and captures within
three of its cycles, and the same sequence at 10 ns passes with each of
these faults. The ``reset_ring`` run raises ``test_mode`` with ``scan_en`` low, as in scan
capture, during a ring reset, and expects the node to serve a packet whose
command word it samples at the first ``clk_ring`` edge, because
``test_mode`` holds the reset released with no synchronizer. It then ends
ring resets with ``test_mode`` before any ``clk_ring`` edge, at eight points
of the counter handshake, and expects a ``PARTICLES`` read in the next cycle
to return zero, because the reset drops the counter request and clears the
copy. Every idle ring cycle now carries a random ``first`` flag and random
data with ``ring_in_valid`` low, which no node may take as a word, and the
bench compares ``ring_out_first`` only on valid words.

With these checks
``signoff run signoff/hcu_lane.toml --only mutants --seed 2 -j 4`` and the
same with ``--seed 3`` each catch 29 of 30, and 19 of 20 in control logic,
and the default draw (no ``--seed``) still catches 30 of 30 and 19 of 20.
``--only bench`` passes 16 of 16 items, ``--only gatesim`` 24 of 24, and
``--only coverage`` reaches 98.72% of lines and 98.29% of branches. None of
these runs has a run record. The sign-off command's proof of the first
``--seed 2`` survivor below finished in one run and not in another. When it
finishes, the draw takes a compare constant of adder 1's sticky logic in its
place (bit 8 counted from a shift of 10), which the records counted early
at bit + 2 catch, and the score is the same. The four survivors change no
output that a test can reach:

- Multiplier 0's operand clock gate with its test enable inverted
  (``--seed 2``) stays open in the func mode, as adder 0's does in the
  default draw. Every product is issued in the cycle after a load of its own
  operands and read three cycles later (``rtl/hcu_corrector.sv`` lines 360
  to 414), so the register's extra loads are never read. In the test mode
  the gate follows its enable, which again changes only unread values. In
  the shift mode it would stop that register's shifts, which the scan shift
  simulation through every chain finds (``tests/cases/scan_gate_test_enable.sed``
  is that fault on another gate).
- ``core_load`` held at 1 (``--seed 2``) makes the core load ``core_set``
  at every change of ``block_time`` and in every cycle before
  ``config_ready`` rises. ``core_set`` differs from the set in use only
  from a capture until the set is applied, while ``core_load`` or
  ``waiting`` is high, or after a core reset, while ``config_ready`` is low
  and no record can enter (``rtl/hcu_lane_ring.sv``, active set). The extra
  loads therefore write the set in use.
- Bit 24 of the FP32 multiplier's rounded significand held at 0
  (``--seed 3``) matters only for a product whose kept significand is all
  ones and rounds up. The multiplier takes C times K30 and S1 times K24 or
  K6. No significand times 0xAAAAAB (K24 and K6) does that, and with
  0x888889 (K30) only 0xEFFFFF does, which C = 6w never has. Its
  significand is 3m/2 or 3m/4 of the significand m of w, rounded to even,
  and the only multiple of three next to 2 x 0xEFFFFF is
  0x1DFFFFD = 3 x 0x9FFFFF, a tie that rounds to 0xEFFFFE.
- Bit 26 of the ``PARTICLES`` counter held at 0 (``--seed 3``) first shows
  after 2^26 insertions, 8.05 s of ``clk_core`` at one particle every 12
  cycles, and the counter has no load.

The lane bench measures ``latency_cycles`` on an idle lane and
``interval_cycles`` over 64 back-to-back particles. The top bench acts as
the particle store and the force pipelines, keeps its own model of the
queue's order, and measures ``particle_interval_cycles`` and
``issue_interval_cycles`` as the Dinant-HCU interface and the review table
define them. The review cases and the runs that cover them are listed in
Design review. The Murphi counterexamples are listed as directed tests in
Time-bin queue models, Counterexamples. The runs ``four_insert``,
``stall_end`` and ``backpressure`` meet the same situations (several
returns in one cycle, a held fifth beat at a step's end, a stalled issue
port), but no run yet forces a write to be still buffered when the last
particle of a step is filed, as the second trace does.

Both levels are signed off in release 1.0 (run release_1_0). One make
call built them from a clean checkout, and ``signoff run --release`` gave
SIGNOFF PASS hcu_lane with 29 checks passing and SIGNOFF PASS dinant_hcu
with 31. The kit's extra DRC decks, which the release bars leave out at
this size, pass on the same GDS of each level in runs of their own. The
lane's main figures are below, with the limit of the lane's sign-off
configuration or the lane's share where there is one.

.. list-table::
   :header-rows: 1

   * - Figure, run release_1_0
     - Value
     - Limit
   * - setup, slow corner, func
     - +0.0944 ns
     - 0
   * - hold, fast corner
     - +0.0548 ns
     - 0
   * - setup, slow corner, shift
     - +7.364 ns
     - 0
   * - clock latency, mean register arrival, slow corner, with
       ``sg13g2_buf_2`` on the pin
     - 2.124 ns (the view published without that driver gives 1.693 ns)
     -
   * - clock skew, port skew
     - 0.257 ns, 0.165 ns
     - 0.35 ns share, 0.3 ns
   * - clock slew, typical corner
     - 84 ps
     - 150 ps
   * - slew, capacitance and fanout, every corner
     - 0 pins over
     - 2.507 ns, 300 fF, 8
   * - utilization
     - 62.4%, 739,827 um2 of cells in a 1,185,823 um2 core
     - 62%
   * - die
     - 1,360.80 x 907.20 um = 1,234,518 um2
     - 1,250,000 um2
   * - static IR drop
     - 0.100% on VDD, 0.093% on VSS
     - 1.5% share
   * - power, func workload, typical corner
     - 31.56 mW, of which 11.22 mW in the clock
     -
   * - wire, vias
     - 2,279.6 mm, 318,655 vias, 0 router violations
     -
   * - DRC, LVS
     - 0 violations with the extra decks (862 KLayout rules), LVS match
     - clean
   * - cells at synthesis
     - 37,537
     -

The top is built by make on that lane, with its logic placed by data flow
in three regions, a ``clk_ring`` trunk and a clock balance after routing.
Its sign-off passes slack (+0.4582 ns setup, +0.0518 ns hold, 36 of 36
items), electrical, clocks (skew 0.258 ns, port skew 0.117 ns), LVS, IR
drop (0.074% on VDD, 0.067% on VSS), power (145.9 mW with the lanes) and
mutants, and its DRC passes with the extra decks (``make drc-extra``, 3 h
30 min, of which 3 h 25 min in the latch-up deck on one thread). Flat
timing across both levels passes every figure: setup +0.1278 ns at the
slow corner and hold +0.0518 ns at the fast one, the ``clk_core``
insertion delay (4.135 ns), skew (0.345 ns) and lane pins (0.019 ns), the
``clk_ring`` skew (0.151 ns) and lane pins (0.062 ns), and the
port-register spread (0.265 ns). The checks that pass at each level are
listed in the Dinant-HCU integration notes, What was checked, and
``signoff/pending`` was empty at that release.

Release 1.1 is signed off in its release run, release_1_1b, one ``make
signoff`` in a fresh clone of commit 211d178 with the RTL and benches of
release 1.0. It gave SIGNOFF PASS hcu_lane with 29 checks passing (goals 6
of 6) and SIGNOFF PASS dinant_hcu with 31 (goals 4 of 4) at the release
bars, and flat timing and the project's own checks pass. In sign-off the
lane has a setup slack of +0.0362 ns and a hold slack of +0.0533 ns, and
the top has +0.4681 ns and +0.0428 ns. The mutants and coverage of both
levels are those of release 1.0. Release 1.1 gives the other figures,
and runs/release_1_1.rst the whole run.

Known weaknesses
----------------

* A beat 0 that arrives while the lane expects a later beat is dropped like
  any other out-of-order beat, and the lane then waits for the next beat 0.
  A record cut by a reset of the sender therefore costs the following
  record too. The interface states this behaviour. The release 1.2 ECO
  changes it, so that a beat 0 starts a new record except in the two
  cycles that its interface text gives (Release 1.2). The base design of
  release 1.2 keeps the behaviour.
* ``scan_en`` and ``test_mode`` are held by case analysis in both
  signed-off modes at both levels, so no path through them is timed. The
  top's scan-enable tree reaches the lane pins about 4.5 ns after its port
  (run lane_budgets), and the time that ``scan_en`` needs to settle between
  shift and capture is left to the tester (Partition budgets).
* The lane's budgets drive its inputs with ``sg13g2_buf_2``. Over the top's
  wiring the scan inputs and resets reach the lane pins with transitions of
  up to about 1.4 ns (run lane_budgets), so the first stage behind those
  pins is slower in the top than in the lane's own sign-off. Flat timing
  times the real transitions.
* The overflow-to-infinity branches of the FP32 adder and of 2A and 6w in
  the corrector serve no record within the specification. A record that
  overflows there carries an infinite operand into the next operation,
  which the interface leaves open, so the vectors do not reach these
  branches and coverage lists them. The multiplier's overflow branch cannot
  be reached, because its constants are below one. The interface does not
  state whether such a record is within the specification.
* The queue models do not cover the RTL's single write buffer or its batch
  buffer, and they leave out three lanes appending to one chain in one
  cycle. The RTL files one request a cycle, so appends to one chain never
  meet in a cycle, but that rests on the RTL's structure and the top bench,
  not on a model.
* At FP_ADDERS = 3 a record 9 to 11 cycles behind another waits until 12,
  so an irregular input stream loses some rate.
* The criterion's magnitude unit is busy in all 12 cycles of the interval at
  FP_ADDERS = 2, and the schedule depends on the corrector's vector timing.
  A change to either must be made in both.
* ``rec_out_ready`` enters on the north edge and feeds the ``ins_valid``
  register at the south edge, a path across the lane's height inside the
  4.7 ns record budget.
* The first synthesis is twice the specification's estimate. The lane
  outline is derived from the growth measured on a routed lane (run
  lane_backend), and the signed-off lane routes at 62.4% (run
  lane_signoff).
* The lane meets setup by 0.096 ns at the slow corner (run lane_signoff),
  and only after the post-route ECO described under Timing closure. Every
  rebuild goes through the same stage, but the stage has closed one routed
  database so far. The RTL is frozen at commit c29eda7, so a further miss
  must be closed in the flow or by an ECO. In release 1.1 the margin is
  +0.036 ns (run release_1_1b), set by the route stage's buffer sizes on the
  corrector's read path (runs/release_1_1.rst, Lane setup slack).
* The lane's ``clk_core`` skew depends on the route of a few clock-gate
  nets, because each gated root stands at the mean of its leaves, up to
  108 um from its ``sg13g2_slgcp_1`` gate. One detoured net made it 0.495 ns
  in run release_1_1, over the lane's 0.35 ns share, and the same tree gives
  0.337 ns in run release_1_1b. The fix given in Lane tree is not made.
* The lane's insertion delay (2.540 ns with the SDC's driver on the clock
  pin) and its port-register window (0.208 ns) were over the plan's shares
  of 2.4 and 0.2 ns. The shares were derived again from the design as built
  (Clocking), and the limits across both levels hold in flat timing (run
  top_regions).
* The top's clocks are balanced at the clock-tree stage on placement
  estimates and again after routing on the extraction, by resizing delay
  cells and the lane branches' last buffers. The extraction moved the
  branches by up to 0.45 ns, so a change to the top's floorplan or tree
  must keep that second balance.
* The post-route ECO closes the top from well below zero extracted after
  detailed routing (-1.628 ns in release 1.0, -1.372 ns in run
  release_1_1b), and the setup repair aims 0.45 ns above zero for the
  nets that it routes again. The top's setup is met only after it.
* The top's other draws of mutants (``--seed 2`` and ``--seed 3``) pass
  their bars with seven survivors, which Verification shows no test within
  the interface can reach. Two of them rest on the fixed clocks or on
  outputs that the interface leaves open for an overflowing record.

Release 1.1
-----------

Release 1.1 takes back standard-cell area and clock power by flow work
alone: the RTL stays frozen at commit c29eda7 and the benches are locked.
Every target of release 1.0 stays. The new goals are the project's own,
written as ``[[goal]]`` entries in ``signoff/hcu_lane.toml`` and
``signoff/dinant_hcu.toml``, except the clock-tree bound, which the area
report measures (``flow/scripts/area_classes.py``). Release 1.0's figures are
those of run release_1_0, the clock-tree cells from the area report on its
clock-tree database.

.. list-table::
   :header-rows: 1

   * - Goal
     - Bound
     - Release 1.0
     - Release 1.1 (run release_1_1b)
   * - lane standard cells after routing (cell_area_um2)
     - 670,000 um2 at most
     - 739,827 um2 (739,940 in its record)
     - 653,008 um2
   * - lane clock-tree cells, gates included
     - 30,000 um2 at most
     - 79,830 um2 (clock-tree stage)
     - 25,204 um2 (6_final)
   * - lane power at the sign-off workload (power_mw)
     - 28.0 mW at most
     - 31.56 mW
     - 26.16 mW
   * - lane die, 3:2 at 62% utilization
     - 1,140,000 um2 at most
     - 1,234,518 um2
     - 1,114,049 um2 at 61.2%
   * - top die, 2:1
     - 15,500,000 um2 at most
     - 16,608,159 um2
     - 15,076,639 um2

Release 1.1 is commit 211d178. Its figures are from its release run,
release_1_1b: ``make signoff`` in a fresh clone of that commit with an
empty build folder, which gave SIGNOFF PASS at the release bars at both
levels, with sign-off's goals check passing 6 of 6 in the lane and 4 of 4
at the top, and passed flat timing and every own check, with a ``clk_ring``
port-register spread of 0.1099 ns (runs/release_1_1.rst). It rebuilt byte
for byte the databases of builds b16 and t16. The kit's extra DRC decks
pass on both levels' GDS of the run, each in a run of its own with the
GDS's checksum the same before and after: the lane's in 863 s, the top's
by ``make drc-extra`` in 9,951 s (862 rules each, no violation). The top's
first run of them had failed for want of memory beside the release run's
top sign-off; the second, made alone, passed.

The first release run, release_1_1 at commit 84f313b, was not a release.
It met every goal, but once the flat check judged the port registers that
Lane names, in place of the flow's narrower set, its flat arrival spread at
the lanes' ``clk_ring`` port registers was 0.3948 ns against 0.3 ns. The
ring's port root was then taken out of the lane's tree (0cffd12, Lane tree),
and the release run was made again (runs/release_1_1_first_run.rst).

The means, each with its record:

* Ties. Placement puts up to 8 pins within 80 um on one tie
  (``flow/scripts/ties.tcl``, ``runs/tie_groups.rst``): 752 ties in the lane
  in place of 4,907, and 741 at the top in place of 3,981.
* Lane tree. Leaves of 7 or 8 registers by grouping, wide ones on
  ``sg13g2_buf_8``, the clock gates moved to their registers, a single root
  buffer after the gates of up to 8 leaves, the builder's levels above, and
  the balance by subtrees (Lane tree, above; ``runs/lane_tree_trials.rst``).
* Top tree. The same rules below the trunk and branches, and the router
  keeping 0.30 of Metal3 back (Top trunk and branches, above;
  ``runs/top_tree_trials.rst``).
* Repair buffers. The area report breaks them down by the repair that added
  them. In the routed lane of run release_1_1b, 3,851 of its ``sg13g2_buf_1`` are
  fanout repair, which the fanout limit of 8 asks for; 899 of them are on
  the scan enable, whose 5,037 loads need at least about 720 buffers of
  fanout 8.
* Outlines. The lane's growth factor is 1.13 (Lane outline), and the top
  follows the lane row at 2:1 (Top outline).

.. image:: images/hcu_lane_routed_1_1.png
   :width: 100%
   :alt: hcu_lane of run release_1_1b routed, cells by unit

.. image:: images/dinant_hcu_routed_1_1.png
   :width: 100%
   :alt: dinant_hcu of run release_1_1b routed, the lanes along the north edge and
         the banks below the band

The pictures show the routed lane and the routed top of run release_1_1b
by unit, drawn from their final DEF by ``flow/scripts/layout_picture.py`` (``make lane-picture top-picture``), with fillers and the power grid left out.
``images/hcu_lane_density_1_1.png`` is the lane's density picture of the
same run (``make lane-density``).

Release 1.2
-----------

Release 1.2 adds spare cells at both levels (Spare cells) and then makes an
interface change as a metal-only ECO on the routed lane, which proves the
spares and the ECO flow on the design as it would be taped out. The main
RTL stays frozen at c29eda7 and the main benches stay locked. The change
lives in ``eco/`` as patches to the RTL, the interface text and the bench,
which ``make eco-src`` applies to a copy under ``build/eco/src``. Every
target of release 1.0 and every goal of release 1.1 holds for the base and
for the ECO, at both levels and flat.

Base design
~~~~~~~~~~~

The base is release 1.1's design with the islands, 55 in the lane and 37 at
the top, and with the lane port budgets of Partition budgets. The lane
keeps release 1.1's die, now at 62.1% utilization, and stays under its
goals (build b19, runs/lane_budgets.rst): 662,869 um2 of cells, 25,282 um2
of clock tree, 26.263 mW, 1,114,049 um2 of die. The top's die is release
1.1's, 15,076,639 um2. Build b17 (runs/release_1_2_base.rst) was the base
at the earlier lane budgets. Build b21, made by ``make signoff`` from a
clean checkout of 0a324c2 (runs/signoff_0a324c2.rst), has build b19's
figures at both levels and passes sign-off at the release bars at both
levels, with flat timing and every own check. Build b20, at the same stage
inputs, routed the lane differently (setup +0.041 ns against +0.171 ns)
and passed the same way (runs/signoff_b7152a1.rst).

The change
~~~~~~~~~~

A beat with beat number 0 starts a new record, and a partial record in the
port stage is dropped. Any other unexpected beat is dropped as before, so
the stream can never stay misaligned. The partial record never advanced
the fill pointer, since only its beat 5 starts a record, so the new record
takes the same context and rewrites its words and the staging set.

Beat 0 is written into words 0 and 1 of the fill context, which no
correction write may hit in the same cycle, and the ready flag is set two
cycles ahead under the condition of the expected beat alone. Adding the
word-0 condition to the ready flag for every beat would hold beats 1 to 5
off twice an interval, and it took the workload's interval to 12.4 cycles
(runs/eco_interval.rst). So a beat 0 that arrives in place of a later beat
is dropped as before when its write would meet a correction of words 0 and
1. The condition is that of ``correction_busy[0]`` in the cycle in which
the ready flag was set, which equals ``phase[FIX_POS] | phase[FIX_POS+1]``
of the corrector's start history in the cycle of the transfer. The
corrector gives it as ``correction_busy_last``, so the ECO needs no new
register. The interface text of the ECO gives the two cycles: the 20th and
21st rising edges of ``clk_core`` after the edge that transferred the last
beat of an earlier complete record.

The patched record buffer is written in the form that the ECO implements,
since equivalence compares the next-state functions in every state,
reachable or not:

.. code-block:: text

   restart        = accept & (beat == 0) & !correction_busy_last
   keep_next[0]   = keep_next[0] | restart
   expect_next    = restart ? 1 : expect_next        (as before otherwise)

The ready flag's own expression is unchanged, and it follows the new
expected beat.

ECO stage
~~~~~~~~~

``make eco-lane`` makes the ECO lane from the base lane's routed database
(``eco/eco_stage.mk``, ``flow/eco_lane/``). The patched lane is
synthesized first, as the reference netlist for equivalence. No tool
computes the patch, so the mapping is written gate by gate in
``flow/eco_lane/map.tcl`` onto spare gates of the islands nearest the
port stage, and the flops' D pins move to the new nets. No base cell is added, moved, resized
or removed. The router moves neighbouring wires and clock wiring when nets
are destroyed and routed again on a routed database, so the ECO's nets are
routed alone: a session reads the mapped DEF, turns every other net into
special wiring with its own shapes, clock and tie nets first, and routes
the ECO's nets on Metal1 to Metal3. A further session splices their wiring
into the mapped database. The final database, parasitics, reports, GDS and
views follow as for the base lane, and the stage checks that the ECO
lane's published latency and port-register windows equal the base lane's
before the top is signed off with its views.

The ECO changes the masks of Metal1 to Metal3 and of Via1 and Via2. The
top's database is the base top's, unchanged on every layer; only its GDS
is streamed again with the ECO lane's layout (``eco/eco_top.mk``).

The stage does not complete on the current base, so release 1.2's ECO is
not signed off and ``make signoff`` fails on it. The mapping takes a spare
gate only where no other net's Metal2 comes near any track over its pins.
On the lane of build b21 (runs/signoff_0a324c2.rst) it takes 13 gates of
six islands, and the route leaves one short on Metal3, between the
extended net of ``rec_in_header[18]`` and a corrector net, at no spare
gate, so the stage stops after its second attempt and no ECO lane is
written. Both ECO levels then fail sign-off (``hcu_lane_eco`` 7 checks
passed and 25 failed, ``dinant_hcu_eco`` 9 and 23), and so do the ECO's
flat timing and own checks; each miss stands in ``signoff/pending``. On the
lane of build b18, whose layout is build b17's, the stage routed clean with
every ECO figure within its bound, but its 13 gates lay in seven islands
100 to 310 um from the port stage and the ECO lane missed setup by 1.73 ns
(runs/eco_stage.rst). The base route covers the nearest islands' pins with
other nets' Metal2; a base route that keeps Metal2 over the islands' pins
free is the fix left. The ECO top's frozen check also stops, on
"frozen.start is the final layout itself", since its start is the base
top's database, of which the ECO top's is a copy.

Targets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Bound
     - Release 1.2
   * - spare cells, each level
     - 1% to 1.5% of standard-cell area; lane registers within about
       110 um of an island, top islands over the register regions
     - lane 1.34%, 108.9 um; top 1.39%, every register within 212.0 um
       (build b19)
   * - ECO on the lane: base cells added, moved, resized or removed
     - 0
     - 0 on build b18's lane; not yet signed off
   * - ECO on the lane: layers changed
     - Metal1 to Metal3, Via1 and Via2 at most
     - Metal1 to Metal3, Via1 and Via2 on build b18's lane
   * - ECO on the lane: nets rerouted
     - only the ECO's own nets, and no clock net
     - 33 nets on build b18's lane (13 new, 3 D nets, 9 extended, 8 spare
       ties), no clock net
   * - ECO lane against base lane
     - published latency and port-register window equal
     - equal on build b18's lane; that ECO lane misses setup by 1.73 ns
   * - cut-record test, 60 cases in a sustained stream
     - passes on the patched RTL and on the ECO lane's netlist
     - passes on the patched RTL; the ECO netlist not yet built
   * - ECO levels
     - SIGNOFF PASS at the release bars, extra DRC decks, flat timing
     - SIGNOFF FAIL at both ECO levels and FLAT TIMING FAIL: no ECO lane
       is built on build b21; the base passes at both levels (build b21,
       runs/signoff_0a324c2.rst)
