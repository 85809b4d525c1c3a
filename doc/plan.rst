Reduction sequencer vred
========================

The reduction sequencer sums vectors of binary64 values for the vector unit of one core. It takes beats of 16
elements from the register file read stage, adds them on a ring of 16 adders of four cycles each, and returns one
binary64 result with its five IEEE flags for each tagged reduction. Up to 128 reductions can be in flight, each
named by a 7-bit tag. A reduction is summed either strictly left to right from its seed (ordered mode) or as a
tree over the beats (tree mode).

The block is built in ASAP7 for 800 MHz at the slow corner as two levels. The hardened tile ``vred_tile`` holds two
adders and is placed eight times. The top ``vred`` holds the 18 SRAMs, the slot scheduler, the ports, the APB
registers and the pass-through register of the load-return bus. The ports and registers are specified in the
interface specification.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Instance
     - Module
     - Contents
   * - ``u_intake``
     - ``vred_intake``
     - Operand port, per-tag misuse checks, free list and credits of the 128-entry beat buffer, write pipeline
       to the four SRAM columns
   * - ``u_seed``
     - ``vred_seed``
     - Seed port, busy check of the seed's tag, merge of misuse reports
   * - ``u_sched``
     - ``vred_sched``
     - Slot table of 72 entries, per-tag tables, beat queues, ready list (``u_ready``), park bypass, seed
       queue, result credits, drain list, inject registers of tile 0, and the tree engine (``u_tree``,
       ``vred_sched_tree``) with the tree schedule, level buffers and leftover store
   * - ``u_park_ram_a``, ``u_park_ram_b``
     - ``vred_sram_128x64``
     - Park SRAM A (partial sum, seed or finished result) and park SRAM B (flags), one word per tag
   * - ``u_feed0`` to ``u_feed7``
     - ``vred_feed``
     - One per tile: a tap of the decision line, 2 x 128 mask flops, the read of the tile's two lanes, the
       skid credit count
   * - ``u_lane_ram0`` to ``u_lane_ram15``
     - ``vred_sram_128x64``
     - Operand SRAMs, one lane each. Lanes 2k and 2k+1 belong to tile k.
   * - ``u_tile0`` to ``u_tile7``
     - ``vred_tile``
     - Hop register, skid buffer, adders ``u_add0`` and ``u_add1`` (``vred_fpadd``), 4-stage delay line,
       tag pipeline
   * - ``u_result``
     - ``vred_result``
     - Result FIFO and result port, tag release
   * - ``u_apb``
     - ``vred_apb``
     - APB registers (pclk), core registers and the configuration copy (clk_core), all clock crossings
   * - ``u_ldpass``
     - ``vred_ldpass``
     - 577 pass-through flops
   * - ``u_rst_core``, ``u_rst_apb``
     - ``vred_rst_sync``
     - Reset synchronizers of clk_core and pclk

The SRAMs are the ASAP7 macro ``fakeregfile_128x64`` (128 words of 64 bits, one read port and one write port,
8.36 x 33.6 um), instantiated as ``u_macro`` inside the wrapper ``vred_sram_128x64``. A read returns its word in the
cycle after ``rd_en``. Clock gates sit behind ``vred_clock_gate`` (``ICGx1_ASAP7_75t_R``) and synchronizers
behind ``vred_sync``.

Arithmetic
----------

Every add is binary64 with round to nearest even. Subnormal inputs and outputs are kept, and a NaN result is always
the canonical quiet NaN 0x7FF8000000000000. NV is raised for inf - inf and for a signaling NaN operand. OF comes
with NX on overflow, and NX is raised for any inexact result. An add cannot raise DZ or produce a tiny inexact
result, and DZ and UF stay 0 in practice. The flags of a reduction are the OR over all its adds.

A masked element is a null operand. An add with one null operand returns the other operand unchanged, bit for
bit and without flags, even when that operand is a signaling NaN. Two nulls give a null. A reduction whose
elements are all masked returns its seed unchanged with flags 0.

The project's C model defines the results bit-exactly in both modes. Operand order inside one add does not
change the result, since addition is commutative and NaN results are canonical.

The ring
--------

The 16 adders form a ring through the eight tiles. Each tile passes a value through its hop register (1 cycle),
adder 0 (4 cycles) and adder 1 (4 cycles). A lap of the ring takes 8 x 9 = 72 cycles, and the ring holds 72 slots.
The hop register takes the previous tile's last adder register directly, and each hop is flop to flop with no logic
between.

The head of the ring is the output of tile 7. A slot is at the head in cycle t when its value is on tile 7's ring
output. In that cycle the value goes to tile 0's hop register and to the scheduler's capture register. The
scheduler can replace the slot's contents through tile 0's inject input, whose registers are loaded on the edge
that ends cycle t, and adder 0 of tile 0 takes the slot in cycle t + 1. Tile k's adder 0 takes the slot in cycle
t + 1 + 9k, and the slot is back at the head in cycle t + 72.

Each slot carries its valid bit, tag, mode, kind, last-beat bit, value, null bit and flags. In an ordered slot
adder 0 adds lane 2k to the ring value and adder 1 adds lane 2k+1 four cycles later. In a tree slot adder 0 adds the
tile's two lanes and adder 1 adds that pair to the ring value. The delay line carries lane 2k+1 in ordered mode and
the ring value in tree mode.

Slot scheduler
--------------

The scheduler keeps a table of the 72 slots, indexed by a slot counter that runs modulo 72, and decides for each
slot in cycle t - 3 what the slot does when it passes the head in cycle t. One slot is decided per cycle. The
decision leaves the scheduler in cycle t - 2 on the decision line to the feeders.

Slot decisions
~~~~~~~~~~~~~~

The occupant of a slot is the reduction that the slot carried on its last lap. The decisions are taken in this
order:

.. list-table::
   :header-rows: 1
   :widths: 6 34 60

   * - Order
     - Decision
     - Condition
   * - 1
     - Tree slot
     - The tree schedule claims the slot (see tree mode), unless the slot is given to the ready list (see the
       waiting limit). An ordered occupant that is not finished parks.
   * - 2
     - Continue
     - The occupant is an ordered reduction, its last beat has not been added, its next beat is queued or is
       linked in the decision cycle, and the slot is not given to the ready list.
   * - 3
     - Park
     - The occupant is an ordered reduction with no beat ready. Its sum and flags are written to the park SRAMs
       at its tag.
   * - 4
     - Finish
     - The occupant's last add is done (its last beat in ordered mode, its seed in tree mode). The result goes to
       the result FIFO if the FIFO has room, and is parked as done otherwise.
   * - 5
     - Drain
     - The slot is free, the result FIFO has room, and the slot's own finish did not send a result. A result that
       was parked as done is read back and sent, and the slot stays empty.
   * - 6
     - Take
     - The slot is free, the ready list is not empty, and no waiting seed needs the slot left empty (see the
       park write port). The oldest ready reduction takes the slot.
   * - 7
     - Take a linked beat
     - The slot is free, the ready list is empty, no waiting seed needs the slot left empty, and the beat
       linked in this cycle starts or resumes a reduction whose seed is present. This saves the cycle through
       the ready list.

A slot that is free after these steps stays empty. A reduction is ready when its seed is present and a beat is
queued for it while it holds no slot. Ready reductions are served in the order in which they became ready. The order
among reductions that become ready in the same cycle is free.

A reduction that is taken gets its partial sum from park SRAM A (its seed, if it has not started) and, if it has
started, its flags from park SRAM B. Tile 0 then adds its next beat.

Waiting limit
~~~~~~~~~~~~~

Tree slots and ordered continuations come before a take, so tree reductions at the full rate, or 72 ordered
reductions whose beats always arrive in time, could otherwise keep a ready reduction out of the ring for as long
as they last. A counter therefore counts the cycles for which the reduction at the head of the ready list has
waited there. It restarts at every take from the list and while the list is empty. When it reaches 64, the next
slot with an even schedule count, which is a beat slot of the tree schedule, is given to the ready list. The tree
schedule claims neither a beat nor a finishing add in that slot, and an ordered occupant that would continue parks
instead and is made ready again, as after a tree claim. The head of the list then takes the slot, unless a done
result is drained in it or a waiting seed needs it left empty.

Combine slots are never given, so the level buffers keep their bound of three entries. A beat slot without a beat
already occurs whenever the streaming tree reduction has no beat queued or its start is held for the leftover
store, so the tree schedule meets no new case. Finishing slots would not serve, because a long tree reduction
uses nearly every odd slot for a combine and leaves almost none for finishing. The ready list holds ordered
reductions only, so the throughput of tree-only traffic is unchanged. Under mixed traffic tree work gives up at
most one beat slot in 65 cycles.

A reduction that becomes ready while the list is empty reaches the head register of the list two cycles later and
is taken at most 67 cycles after it became ready. Its slot passes the head three cycles after the take, at most 70
cycles after it became ready, whatever the traffic. Each reduction ahead of it in the list adds at most 66 cycles,
and each done result drained or slot left empty for a seed in a given slot adds two. A first beat whose seed is
present, or transferred in the same cycle, makes its reduction ready two cycles after its transfer. A one-beat ordered reduction beside tree
reductions at the full rate, with ``res_ready`` held at 1, therefore raises ``res_valid`` at most 146 cycles after
its beat's transfer.

Park bypass
~~~~~~~~~~~

A park is decided in cycle t - 3 and written to the park SRAMs in cycle t + 1, after the head has captured the
value. A take of the same tag can be decided in any later cycle. A take decided one, two or three cycles after the
park is served from the park bypass, which holds the last three captured values, and the SRAM read is not issued.
When more than one of them matches the tag, the newest is used. A take decided four or more cycles after the park
reads the SRAM after the write has landed. A reduction is therefore not resumed with a stale sum.

A seed is written to park SRAM A in the first cycle in which the write port is free (see below). Its reduction is
made ready in the cycle of that write decision. When its first beat is linked in that same cycle, the reduction can
be taken at once, and the take would read the SRAM in the cycle of the write. Such a take issues no SRAM read.
The seed, which the SRAM's write data register holds in the next cycle, is copied from there into a register of its
own and loaded into the read register in place of the SRAM's output. Any later take reads the seed from the SRAM
after the write has landed.

Park write port
~~~~~~~~~~~~~~~

Parks, done-parks and seeds share the write port of park SRAM A. Parks and done-parks (both captures at the head)
are written first, in the order of the slots. Seeds wait in a queue of four entries in arrival order and are written
in cycles without a capture. While a seed waits, ``seed_ready`` is low (see the port bounds).

When every slot at the head parks, no such cycle comes. Each waiting seed is therefore given a slot left empty.
While more seeds wait than there are empty slots on their way to the head for them, a free slot is not taken, even
by a ready reduction. It passes the head one lap later with nothing to capture, and the oldest waiting seed is
written in that cycle. The count of empty slots on their way rises by one for each free slot left empty while the
seeds are short of them, and falls by one in each cycle without a capture, whatever its cause. It therefore never
exceeds the empty slots actually on their way, and no waiting seed is left without one.

Same-tag races
~~~~~~~~~~~~~~

The scheduler's tables are written by beat links from the intake, by seed writes and by slot decisions. When two
of these concern one tag in one cycle or in adjacent cycles, the outcome is as follows.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - A beat is linked in the cycle of its tag's slot decision or in the cycle before
     - The decision sees the beat, and the slot continues with it (or with the queue's head if earlier beats
       wait) instead of parking the tag.
   * - A beat is linked in the cycle in which the tag's last queued beat is taken, or in the cycle after
     - The queue's head is updated one cycle after the take, after that link has landed, so the new beat
       becomes the head and is not lost.
   * - A beat is linked in the cycle after its tag parked
     - The tag no longer holds a slot, and the beat makes it ready once. The take reads the parked sum through
       the park bypass.
   * - A beat is linked while the tag waits in the ready list or holds a slot
     - The beat joins the tag's queue and does not make the tag ready again.
   * - A seed is written in the cycle in which the first beat of its tag is linked
     - The link finds the tag ready, as if the seed were present, and the seed write does not make it ready again.
       A take in that cycle gets the seed around park SRAM A (see the park bypass).
   * - A first beat is linked before its seed
     - The beat waits in the queue. The seed write makes the tag ready.

A tag is therefore in at most one slot or one ready list entry at a time.

Done results and the drain list
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The result FIFO holds nine results (the port register and eight behind it). Its full count includes results that
the scheduler has decided to send and that have not reached it yet. When a reduction finishes while the FIFO is
full, its result is written to the park SRAMs as done, and its tag is entered in the drain list, which is kept in
flops. The ring never stops. Done results are read back ahead of any take, one empty slot each (decision 5 above).
The order in which done results are drained is free. A done tag stays busy until its result has been transferred
on the result port.

Feeding the tiles
-----------------

An accepted beat gets a free entry of the 128-entry beat buffer. Its 16 lanes are written at that entry's address
into the 16 operand SRAMs, and its mask bits into the feeders' mask flops, since the SRAM words hold only data. The
SRAMs stand in four columns. Column c holds the lanes of tiles c and 7 - c and is written c register stages after
column 0.

The decision for a slot reaches feeder 0 in cycle t - 2 and passes from feeder to feeder through 9 register stages,
so feeder k sees it in cycle t - 2 + 9k. Each feeder reads its tile's two lanes of the beat's entry, registers them
and pushes the pair, with its two mask bits and the slot's tag as check bits, into the tile's skid buffer in cycle
t + 9k. Adder 0 of tile k takes the pair in cycle t + 1 + 9k. A valid slot makes each feeder push one entry. A
feeder whose tile adds nothing for the slot pushes mask 00, and an empty slot makes no feeder push. An entry
returns to the free list after feeder 7 has read it, and it can be written again three cycles later at the
earliest. A feeder reads an entry only after its write has reached the feeder's column.

For tree combine and finishing slots the scheduler sends two values with their null bits on the decision line.
Feeder 0 pushes them in place of lanes 0 and 1, with the null bits as masks, and the other feeders push mask 00.

Skid credit loop
~~~~~~~~~~~~~~~~

A skid entry is freed when adder 0 takes it, and the feeder spends a credit when it pushes. Counted from the
decision at the feeder, the credit loop is:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Cycle
     - Step
   * - d
     - Decision at the feeder, SRAM read and mask read
   * - d + 1
     - Read register
   * - d + 2
     - Push into the skid buffer
   * - d + 3
     - Adder 0 takes the entry at the earliest
   * - d + 4
     - ``feed_credit`` pulse from the tile's register
   * - d + 5
     - The feeder's count holds the returned credit for the next decision

From the push the loop is 3 cycles, and from the decision 5, within the 6 cycles of the architecture plan. A
credit count of 3 per feeder sustains the ordered workload at one pair per cycle, and a count of 2 does not (the
feeder's assertion fires). Pushes are tied to valid slots and arrive one cycle before the pop, so the buffer does
not run empty. Each feeder counts 12 credits, one for each entry of the skid buffer. An
empty skid buffer at a valid slot, a check tag that differs from the slot's tag, and a push into a full buffer are
design errors, caught by assertions in the tile.

Ordered mode
------------

An ordered reduction gives ``((seed + e0) + e1) + ...`` over the elements of its beats, in the order in which the
beats were transferred and in element order 0 to 15 within a beat. The seed enters as the ring value. Each beat
takes one lap, in which tile k adds element 2k in adder 0 and element 2k+1 in adder 1. After the lap the slot
continues with the next beat, or parks, or finishes.

With 72 or more reductions in flight and beats offered round robin, each slot takes a beat as it passes the head,
so the operand port runs at one beat per cycle. The beat buffer then holds 72 beats in the ring and up to 56 beats
waiting.

Tree mode
---------

Grouping
~~~~~~~~

A tree reduction gives ``seed + R``. The beat sum of beat b is ``S_b = P0 + P1 + ... + P7``, taken left to right
from a null start, where ``Pk = e(2k) + e(2k+1)`` is the pair of tile k. The beat sums are the values of level 1.
Value j of level i+1 is value 2j plus value 2j+1 of level i. An odd last value of a level is paired with null, so it
moves up unchanged. R is the single value at the top (for one beat, R = S_0). If R is null, the result is the
seed. The grouping depends on beat indices only, not on arrival times.

Schedule
~~~~~~~~

The tree schedule follows the level-interleaved schedule of the scalable reduction paper, section 2.4, with the ring
as the adder pipeline. The loop is the lap of 72 cycles plus 5: a value captured at the head in cycle h can be a
combine operand of the slot at the head in cycle h + 5, and through the leftover store a finishing operand of the
slot at the head in cycle h + 8. A counter that counts the slots passing the head runs freely from reset and is not
restarted. A beat slot is scheduled when the count is even. A combine slot for level i is scheduled when the count
equals 2^i - 1 modulo 2^(i+1), for levels 1 to 12. The two cases cannot meet in one count. A beat slot injects a
null ring value, and after its lap the head captures the beat sum into level 1. A combine slot adds two values of
level i and the head captures the sum into level i+1. A tree reduction of n beats uses 2n slots: n beat slots, n
less the number of set bits of n combines, and one finishing add for each set bit, the last of which adds the seed.
One beat every two cycles therefore uses every slot and leaves no slack.

Level buffers
~~~~~~~~~~~~~

Each level holds up to three entries for the reduction that is streaming, which the scalable reduction paper,
section 2.5, proves enough for one stream under this schedule. The cycle model finds no more than three with many
reductions back to back. Each level and leftover entry holds the value, a null
bit, the five flags and the tag. Flags raised in beat and combine slots thereby reach the result.

Leftover store
~~~~~~~~~~~~~~

A value of level l covers 2^(l-1) beats of its reduction, starting at beat a. Once the reduction's beat count n is
known, the value is a leftover if a is a multiple of 2^l and a + 2^(l-1) <= n < a + 2^l. A reduction of n beats
therefore leaves one leftover for each set bit of n. A value captured after the reduction's last beat was accepted
is classified when it is captured. A leftover that already waits in a level buffer when the last beat is accepted
is at the tail of that level and moves to the store then. The two values at the head of a level buffer always
belong to one reduction.

Leftovers go to the leftover store, which all tree reductions share and whose entries are tagged by reduction and
level. Back-to-back short reductions leave many leftovers at once, because each one finishes while the next one
streams. Without a limit the store grows with every change of reduction length (56 entries in random sequences of
the project's cycle model). The start of a new tree reduction is therefore held while the store could overflow.

The store holds 50 entries, the fewest with which the cycle model, run at the slower of the two loops (72 + 8),
never holds one long reduction or reductions of 1 to 9 beats cycling. The size follows from the reservations below,
not from the occupancy, which stays at 26 entries or fewer in the model. A count of committed entries guards the
store:

- The first beat of a tree reduction may take a beat slot only if the committed count plus its need fits in the
  store. The need is the number of set bits of n if the reduction's last beat has been accepted, and 12 (the most
  leftovers of a reduction of 4,096 beats) otherwise. The count then grows by the need.
- When a reduction that reserved 12 has its last beat accepted, the count drops by 12 less the number of set bits
  of n.
- Each finishing add drops the count by one.

The store's occupancy is at most the committed count, and the store cannot overflow. A held first beat has already
been accepted into the beat buffer and waits there, and the beat slots that it leaves go to finishing adds and
ordered work. The operand port holds only when the scheduler's list of tree reductions waiting to start fills (see
the port bounds).

Finishing
~~~~~~~~~

A tree reduction finishes in the slots that the schedule leaves unused, by these rules:

- The leftovers of one reduction are added lowest level first. The seed is added last.
- Of several finishing reductions, the oldest goes first. A list of 50 entries holds the started tree reductions in
  start order, each with the store entry of its accumulated value, and the oldest one that can take its next add is
  chosen. A reduction that becomes ready just after a younger one was chosen waits for one choice at most.
- Tree reductions start in intake order.
- A tree slot (beat, combine or finishing) takes a slot before an ordered continuation. The ordered reduction then
  parks and, if a beat waits for it, becomes ready again. A beat slot given to the ready list is the exception
  (see the waiting limit), and tree work leaves it unclaimed.
- Ordered reductions use the slots that tree work leaves free and the beat slots given to the ready list.

A combine slot, and a finishing slot that adds a leftover, inject a null ring value and carry their two operands on
the decision line to tile 0. The seed add injects the seed as the ring value, read from park SRAM A as for an
unpark, and carries the accumulated value as the first operand with a null second operand.

Length limit
~~~~~~~~~~~~

A tree reduction has at most 4,096 beats, which needs twelve levels above the beat sums. The 4,096th beat is always
taken as the last beat. If it does not carry ``op_last``, the reduction is closed at the intake and finishes with
the sum of its first 4,096 beats and its seed. Its later beats are dropped as misuse (``TREE_LONG``) up to and
including the beat with ``op_last``, or until the tag's result has been transferred. The intake holds no open tree
reduction from the 4,096th beat on, so a tree reduction on another tag can start with the next beat.

Tags
----

Tags are issued by the source. A tag is busy from the transfer of its seed or of its first beat, whichever comes
first, until its result has been transferred on the result port. The tag can be reused from the cycle after that
transfer, in which both the seed port and the operand port accept it as a new reduction. This follows the reuse of
row discriminators in the streaming reduction thesis, section 3.3.

A reduction has one seed and one or more beats. The seed must be offered no later than the first beat, in the
same cycle at the latest. A first beat transferred before its seed waits in the beat buffer until the seed arrives.
This is not recorded as misuse, but it can fill the beat buffer and stop the intake. Sources must not rely on it.
Beats of different tags interleave freely, and the beats of one tag are summed in transfer order. At most one tree
reduction is open at the intake at a time, from its first beat's transfer to its last beat's transfer (or to its
4,096th beat, see the length limit), while ordered reductions interleave freely with it.

Results leave in the order in which they enter the result FIFO, which differs from request order. A result that
was parked as done leaves after results that finished later.

Misuse
------

Misuse is recorded in the error register, the offending item is dropped, and other tags are unaffected. A dropped
item completes its transfer as a legal one would. Its beat buffer entry is returned. The error codes are listed in
the interface specification.

.. list-table::
   :header-rows: 1
   :widths: 50 16 34

   * - Misuse
     - Code
     - Outcome
   * - Seed for a busy tag, including a seed in the same cycle as its tag's result transfer
     - ``SEED_BUSY``
     - Seed dropped
   * - First beat for a tag whose reduction already has a first beat and whose result has not been transferred
     - ``FIRST_BUSY``
     - Beat dropped
   * - Beat without ``op_first`` for a tag with no open reduction at the intake (an idle tag, or a tag with only
       a seed)
     - ``NO_FIRST``
     - Beat dropped
   * - Beat without ``op_first`` for a tag whose last beat has been transferred
     - ``AFTER_LAST``
     - Beat dropped
   * - First beat of a tree reduction while another tree reduction is open at the intake
     - ``TREE_OPEN``
     - Beat dropped. Its later beats fall under ``NO_FIRST``.
   * - Beat after the 4,096th of a tree reduction
     - ``TREE_LONG``
     - See the length limit

``op_mode`` is read on the first beat only. Later beats take the mode of their reduction. A tree first beat for a
tag whose reduction already has a first beat records ``FIRST_BUSY``, not ``TREE_OPEN``. ERR_TAG records the misuse
of the earlier transfer, and of a seed and a beat transferred in the same cycle, the seed's.

Resets
------

Each clock domain has its own reset port, which ``vred_rst_sync`` samples through three flops on the domain's
clock, on assertion as well as on release. The first two flops are the synchronizer. The handshake output
registers of the domain are reset while the second or the third flop is low, and the rest of the domain's logic,
the tiles included, while the third is low. All resets act synchronously, because the scan flop of the library has
no reset pin. The synchronizer flops, the hop registers' data and the pass-through flops have no reset. With
``scan_mode`` at 1 both resets come straight from their ports.

The handshake outputs are ``op_ready``, ``seed_ready`` and ``res_valid`` on clk_core, and ``apb_pready``,
``apb_prdata`` and ``apb_pslverr`` on pclk. Counted in rising edges of the domain's clock, with E the first edge
that samples the port low and R the first that samples it high, a reset takes these steps:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Edge
     - Step
   * - E, E + 1
     - The synchronizer takes the assertion. The outputs and the logic behind them still run.
   * - E + 2
     - The handshake outputs clear. A transfer that completes on this edge, or on E or E + 1, is taken by the
       logic behind the port.
   * - E + 3
     - The logic is reset and drops everything in flight, including the items of those transfers.
   * - R + 3
     - The outputs and the logic leave reset on the same edge. An output can be 1 after this edge.

A first flop that goes metastable can delay E or R by one edge. Every unit of a domain leaves reset on the same
edge, and no port accepts a transfer while the logic behind it is in reset. The clock must run while the reset is
asserted.

This departs from the architecture plan, which asserts the resets asynchronously and gates the handshake outputs
with the raw reset port after their flops. Such a gate drops an output at whatever point of the cycle the port
falls. A neighbour that keeps running on the same clock can then see its ready or valid input fall late in the
cycle, inside its own input logic, so that some of its flops take the old value and others the new one, or one
goes metastable. The neighbour's state is corrupt, although it was never reset, and no timing check covers the
path, since the reset port is asynchronous. With the assertion synchronized, every handshake output changes only
on a rising edge of its own clock. The cost is a reset that needs a running clock and clears the outputs up to
four cycles after the port falls.

Core reset alone
~~~~~~~~~~~~~~~~

Once ``rst_core_n`` is low:

- ``op_ready``, ``seed_ready`` and ``res_valid`` clear on edge E + 2 as above.
- All reductions in flight, buffered beats, seeds and queued results are dropped, and all tags become idle.
- ERR, ERR_TAG and the counters return to 0.
- The pass-through keeps passing load returns.
- The APB side keeps running. An access to a core register that sees the core in reset ends with
  ``apb_pslverr``. ID and CTRL stay accessible.

The minimum length is 2 clk_core cycles with clk_core running. A core reset shorter than 4 clk_core cycles may be
missed by the APB side, in which case a core-register access that overlaps it is served after the release and
returns the values after reset without an error. The testbench holds the reset for at least 4 cycles. The 900 MHz
grade holds the reset state longer and sees every core reset (section The 900 MHz grade).

After the release the core asks the APB side for a fresh copy of CTRL and keeps ``op_ready`` and ``seed_ready``
low until it arrives. The copy carries every CTRL write that completed before ``rst_core_n`` rose, since a push of CTRL
that meets the reset waits for the release, and a write that completes while a push waits replaces it (section
Releases 1.2 and 2.1). A beat or seed offered in the first cycle after the release waits and is then accepted
normally. The bounds are given in the interface specification, section Access times.

APB reset alone
~~~~~~~~~~~~~~~

Once ``rst_apb_n`` is low, ``apb_pready``, ``apb_prdata`` and ``apb_pslverr`` clear on edge E + 2 of pclk, and CTRL
returns to its reset value on edge E + 3. An access in progress is abandoned, unless it completes by edge E + 2. A
write-one-to-clear of ERR whose request had already reached the core may still take effect. The core keeps running
with its copy of CTRL, since an APB-only reset sends nothing to the core, and the core registers keep counting.
Software that wants the core to follow the reset value of CTRL must write it again.

In release 1.1 ``ENABLE`` resets to 0, and the APB side pushes that value to the core once it leaves reset, as it
would push a write. The core's copy is 0 within the CTRL bound, so ``op_ready`` and ``seed_ready`` fall and stay
low until software writes ``ENABLE`` = 1. Reductions already accepted are summed and sent, as after a write of 0.
While ``rst_apb_n`` is low the core keeps its old copy. A CTRL write that completed by edge E + 2 may still reach the
core's copy while ``rst_apb_n`` is low.

The minimum length is 2 pclk cycles with pclk running. The APB side leaves reset on edge R + 3 of pclk. An access
may start in the first pclk cycle after ``rst_apb_n`` rises. Since no port completes a transfer while the logic
behind it is in reset, ``apb_pready`` holds such an access until the APB side has left reset.

Both resets
~~~~~~~~~~~

When both resets are asserted together, the core takes the reset value of CTRL as its copy after the release. In
release 1.0 that value is 1 and the ports open by themselves. In release 1.1 it is 0, and the ports stay closed
until software writes ``ENABLE`` = 1.

At power-up the flops of the crossings' synchronizers, which have no reset, hold unknown values until their
inputs have passed through them. Both resets must then be held together for at least 4 pclk cycles (20 ns, 16
clk_core cycles) with both clocks running, so that every synchronizer holds the reset value of its source before
the core asks for its copy of CTRL. With both held for only 2 or 3 cycles, a four-state simulation of the
netlist leaves ``op_ready`` and ``seed_ready`` unknown after the release, since the core can take a copy from a
synchronizer that was never flushed.

Latency and throughput
----------------------

Lone ordered reduction
~~~~~~~~~~~~~~~~~~~~~~

The latency of a lone ordered reduction of n beats, with its seed transferred no later than the first beat and
every beat offered on time, counts from the cycle a in which the first beat is transferred:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Cycle
     - Stage
   * - a
     - Beat transferred on the operand port
   * - a + 1
     - Intake register, misuse check, write of column 0
   * - a + 2
     - Beat link to the scheduler, new-reduction decision for the slot at the head in cycle t = a + 5. A seed
       transferred with the first beat is written to park SRAM A in this cycle.
   * - a + 3
     - Decision register (t - 2), feeder 0 reads lanes 0 and 1, park SRAM read of the seed, or for a seed written
       in cycle a + 2 its copy from the write data register
   * - a + 4
     - Feeder 0 read register (t - 1), seed read register
   * - a + 5
     - Feeder 0 pushes into tile 0's skid buffer. The inject registers are loaded at the end of the cycle.
   * - a + 6
     - Adder 0 of tile 0 takes the slot
   * - a + 5 + 72k
     - The slot is back at the head after its k-th lap (k = 1 to n)
   * - a + 72n + 6
     - Finished result pushed to the result unit
   * - a + 72n + 7
     - ``res_valid`` rises

The result therefore appears 72n + 7 cycles after the first beat's transfer, one cycle inside the specification's
72n + 8, whether the seed came ahead of the first beat or in its cycle. Beat k (counted from 0) is on time if it is transferred no later than cycle a + 72k, because its link
then reaches the decision for its slot. The ring takes one beat of a lone reduction every 72 cycles.

Throughput and latency figures
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The testbench prints these figures as ``FIGURE name value`` lines. The last column gives the latest run of the
testbench on the RTL as of 01:21 UTC, in a two-state simulation.

.. list-table::
   :header-rows: 1
   :widths: 24 46 14 16

   * - Figure
     - Measurement
     - Target
     - First run
   * - ``ordered_beats_per_cycle``
     - Beats transferred per cycle over a window after warm-up in which 72 or more ordered reductions stay in
       flight, offered round robin, with the result port always ready
     - at least 1.0
     - 1.000
   * - ``tree_beats_per_cycle``
     - Beats transferred per cycle after warm-up in each tree run (one long reduction, and back-to-back
       reductions of 1 to 9 beats). The smallest measurement is printed.
     - at least 0.5
     - 0.500
   * - ``lone_cycles_per_beat``
     - For lone ordered reductions of n1 and n2 beats with all beats offered back to back, the difference of
       their result times (each from its first beat's transfer) divided by n2 - n1
     - at most 72
     - 72.00
   * - ``lone_latency_excess_cycles``
     - Over lone ordered reductions of 1, 2 and 3 beats, with the seed ahead of the first beat and with the seed in
       its cycle, the largest ``res_valid`` cycle minus the first beat's transfer cycle minus 72n
     - at most 8
     - 7

The cycle model of the tree schedule, with 50 store entries, gives 0.5 beat per cycle without a hold for one long
reduction and for reductions of 1 to 9 beats cycling, which are the runs of ``tree_beats_per_cycle``. Other
sequences are slowed by the store's hold and give correct results: 0.48 beat per cycle for random lengths of 1 to 9
beats, and 0.33 for twenty 5-beat reductions followed by forty 3-beat ones.

With ``res_ready`` at 1, the result of a tree reduction of n beats is offered at most T = 3 x 2^p + 81b + 901 cycles
after its last beat's transfer, where 2^p <= n < 2^(p+1) and b is the number of set bits of n, which gives 13,270
cycles for 4,096 beats. The bound assumes that no other reduction is in flight and that the seed is transferred no
later than the first beat, and it allows for 127 beats queued ahead of the last one, the worst phase of the schedule
count at every level, and one pass of 81 cycles through the ring and the leftover store for each finishing add.

Port bounds
-----------

Operand port
~~~~~~~~~~~~

``op_ready`` is 1 when the beat buffer has a free entry, CTRL.ENABLE is set in the core's copy, the copy is valid,
the core is out of reset, and the scheduler does not hold new tree reductions. It comes from a flop and does not
depend on ``op_valid``. The scheduler's list of tree
reductions waiting to start has 16 entries, and it holds when 13 are taken, since up to three more first beats can
still arrive. The hold leaves the port open while a tree reduction is open at the intake, because the scheduler may
need that reduction's later beats before it can drop the hold, and it closes the port from the cycle after a beat
that could close the open reduction. A beat that is dropped as misuse returns its entry one cycle later.

Seed port
~~~~~~~~~

``seed_ready`` is 1 while ENABLE is set, the copy is valid, and no seed waits for the park write port. It does not
depend on the operand port. A seed waits when a capture at the head takes the write port in the cycle in which the
seed reaches the scheduler, two cycles after its transfer. ``seed_ready`` falls two cycles after the wait begins,
and the seeds transferred meanwhile (three at most) join the queue of four. ``seed_ready`` rises two cycles after
the queue is empty.

A waiting seed is written in a cycle whose slot at the head captures nothing, at the latest when the slot left
empty for it passes the head, 75 cycles after the decision that left it empty. When every slot at the head parks
an ordered reduction, the seeds get their empty slots in the first four decisions after the wait begins, and
``seed_ready`` is low for at most 79 cycles. In general, a decision that neither frees its slot nor leaves a cycle
without a capture is a tree claim that parks an ordered occupant. No ordered reduction enters the ring while the
seeds are short of empty slots, so at most 72 such decisions come first, and ``seed_ready`` is low for at most 151
cycles.

Both bounds hold while no result is parked as done, as with ``res_ready`` held at 1. A done-park also takes the
port. A done-park of an ordered reduction frees its slot as a park does, but each tree result parked as done in a
slot that tree work claims again adds one cycle to the bound.

The testbench checks the 151-cycle bound in every run, including the run with the other monitors off. It counts
the consecutive cycles in which ``seed_ready`` is low and fails when the count passes 151 while a seed is offered.
The count runs only while the ports show the conditions above:

- The core is out of reset, and ``op_ready`` or ``seed_ready`` has been 1 since the last core reset and since the
  end of the last APB write (11 pclk cycles after it completes). ENABLE is then set and the copy is valid.
- ``res_ready`` has stayed 1 since a cycle in which ``res_valid`` was 0. The result FIFO then held only results
  already decided, fewer than nine. While it holds a result it passes one on in every cycle, and it gains at most
  one in a cycle, so it cannot fill and no result is parked as done.

Outside these conditions the count restarts, so a wait is checked over its armed part only. Each run prints the
longest count it saw.

The ``park_seed`` run reaches 79 cycles, the bound for every slot parking. The ``seed_claim`` run offers four seeds
around the start of a tree stream that claims the beat slots of ordered reductions while every slot parks, and it
reaches 79 cycles as well. It cannot reach the derived case of 72 tree claims in a row. A tree claim that parks an
ordered occupant puts tree work in the slot, and when that slot is next at the head, 72 cycles later, it captures a
tree value, which does not use the park write port, so the oldest waiting seed is written in that cycle. Each of
the first four decisions after a wait begins is a continue or a finish, which leave a cycle without a capture at
once, a park that leaves the slot empty or a tree claim, so each gives a waiting seed a cycle at most 75 cycles
later. By this argument 79 cycles hold in general while no
result is parked as done. The argument has not been checked beyond these runs, and the testbench keeps the bound
of 151.

Result port
~~~~~~~~~~~

When the result FIFO has room, a finished result is pushed in the cycle after its slot is at the head, and
``res_valid`` rises one cycle later if no earlier result waits. One result leaves per cycle while ``res_ready`` is
1. A result that meets a full FIFO is parked as done, which costs one write of the park write port ahead of the
seeds, and is drained on the first free slot after the FIFO has room again.

Testbench runs
--------------

The self-checking testbench compares every result with the vectors that the C model writes, matches results by
tag, and checks the port rules with protocol monitors. A run is chosen with ``+test=NAME``. ``+monitors=0`` turns
the monitors off for the misuse run, except the check of the seed port's bound. ``+cases=DIR`` names the vector
folder and ``+seed=N`` the random seed.
A run may chain several of the tests below, named with commas between them (``+test=tree_long,tree_over``), one
after the other in one simulation. The sign-off takes twelve runs at most, so the project's list chains
``special`` with ``near_lanes``, ``tree_long`` with ``tree_over`` and ``tree_deep``, ``tree_short`` with
``tree_store``, ``backpressure`` with ``done_drain``, ``reset_core`` with ``reset_edge`` and ``reset_glimpse``,
``apb`` with ``scan_run`` and ``park_seed`` with ``starve`` and ``seed_claim``.
``park_seed`` must come first: after ``starve`` it no longer fills the park write port (0.487 parks per cycle)
and fails its own check on that.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Contents
   * - ``special``
     - Ordered reductions of 1 to 6 beats with special operands and masks, including all-masked beats, exact
       cancellations of both signs and near-path subtractions
   * - ``workload``
     - 96 ordered reductions in flight round robin (``ordered_beats_per_cycle``), then ordered and tree
       reductions mixed, a quarter of them trees
   * - ``tree_long``
     - Tree reductions of 300, 4,096 and 4,097 beats, measured from beat 512 so that the filling of the beat
       buffer does not count
   * - ``tree_short``
     - Back-to-back tree reductions (3+3, 3+1, 5+3, 3+3+64, twenty of 5 beats and forty of 3), runs of one short
       length, 30 reductions of random length from 1 to 40 beats, bursts of 1- and 2-beat reductions, and 20
       rounds of 1 to 9 beats cycling, measured from round 8 (``tree_beats_per_cycle``)
   * - ``lone``
     - Lone ordered reductions (``lone_latency_excess_cycles``, ``lone_cycles_per_beat``), one beat late by 1 to
       3 cycles around the lap, seed and first beat in consecutive cycles and together, 73 and 74 reductions
       round robin
   * - ``backpressure``
     - 80 ordered reductions in flight with ``res_ready`` low for 40 and for 400 cycles, then ready in 40% of
       the cycles, and all 128 tags busy with their results held for 300 cycles
   * - ``seed``
     - Seeds 100, 2 and 1 cycles before the first beat, with it, and 1, 5 and 20 cycles after it, beats of one
       tag around its dequeue and its park, more than 128 beats through the buffer and 1-beat reductions into
       reused entries
   * - ``reset_core``
     - Core reset in mid-traffic (96 reductions in flight, and among back-to-back trees), items offered during
       it and in the first cycle after it, APB accesses during it and a core-register read pending when it
       starts, CTRL written before it
   * - ``reset_apb``
     - APB reset in mid-traffic and across an access, the core's copy of CTRL through it
   * - ``apb``
     - Register map, ``ENABLE``, counters, 74 reductions round robin that must park
   * - ``misuse``
     - Each misuse of the list on every tag that it can occur on, with legal traffic between, two misuses in
       one cycle, clearing ERR and the first capture in ERR_TAG. A tree reduction of 4,096 beats on tag 69
       carries no ``op_last``, and its beat with ``op_last`` follows its result and must be reported as
       ``NO_FIRST``.
   * - ``starve``
     - One-beat tree reductions back to back on tags 1 to 127 with the result port always ready, and after 600
       cycles a one-beat ordered reduction on tag 0 whose seed is present. Its ``res_valid`` must rise within the
       bound given under the waiting limit, while the tree stream runs on for at least 2,000 cycles at 0.49 beat
       per cycle or more.
   * - ``reset_edge``
     - Core resets falling 0.01, 0.625, 0.75, 1.15 and 1.24 ns after a clk_core edge, each in a cycle with a
       result and a beat offered, with ``res_ready`` at 1 and the source offering through the reset. Then APB
       resets falling 0.3, 2.5, 4.5 and 4.9 ns after a pclk edge while ``apb_pready`` completes a read of ID or
       BEATS, with the master holding the access. No transfer may complete from edge E + 3 until the outputs
       leave reset, and the traffic after each release must complete. Beats, seeds and APB accesses are offered
       in the first cycle after each release. In every run with monitors on, the monitors also flag a change of ``op_ready``,
       ``seed_ready`` or ``res_valid`` outside the time step of a rising clk_core edge, and of ``apb_pready``
       outside that of a rising pclk edge.
   * - ``tree_over``
     - A tree reduction of 4,097 beats on tag 5 with ``op_last`` on the last beat, then a 9-beat tree on tag 6
       and a 3-beat tree on tag 5. Tag 5 returns the sum of its first 4,096 beats and its seed, and ERR holds
       ``TREE_LONG`` alone.
   * - ``park_seed``
     - 100 ordered reductions of 30 beats round robin at one beat per cycle, so that the head parks in every
       cycle, then seeds and reductions for the other 28 tags. ``seed_ready`` must stay within the bound for
       every slot parking while the added seeds wait, and within the general bound before them (see the seed
       port).
   * - ``seed_claim``
     - 100 ordered reductions of 100 beats round robin, so that the head parks in every cycle, then 16 rounds. In
       each round the ordered beats are held, a 36-beat tree reduction takes the operand port and claims the beat
       slots, and four seeds of one-beat ordered reductions are offered, from 6 cycles before to 9 cycles after
       the tree's first beat. The tree's seed follows after the round. Each round prints the longest time for
       which ``seed_ready`` stays low.
   * - ``tree_deep``
     - A core reset, which restarts the schedule count, then a tree reduction of 4,096 beats and one of 1,025
       beats whose last beat comes 7,000 cycles after its first. The level-11 value of the second reduction then
       waits in the second entry of its level, beside the last pair of the first, and moves to the leftover
       store when the last beat is accepted.
   * - ``tree_store``
     - Ten one-beat tree reductions, a 12-beat one whose last beat comes 400 cycles late, and 38 more of one
       beat, all with their seeds held back until every entry of the leftover store is taken. The seed of the
       reduction at place 19 of the finishing order is then sent first, and the others follow in order. The
       seeds come after the first beats, which the block accepts (see tags).
   * - ``done_drain``
     - With ``res_ready`` low, nine ordered reductions on odd tags fill the result FIFO, and a reduction on tag
       122 is then parked as done, alone in the even half of the drain list. It must be drained once
       ``res_ready`` rises.
   * - ``near_lanes``
     - 1,664 one-beat ordered reductions, each with a single unmasked lane. The lane subtracts 1.0 from the seed
       1 + 2^(b-52), or 2 - 2^(b-52) from the seed 2.0, for every bit b from 0 to 51 and every lane, so that each
       of the sixteen adders of the ring forms a near-path difference with its leading one at every bit, with
       exponents equal and one apart. The result is 2^(b-52), exact.
   * - ``reset_glimpse``
     - Reads of RESULTS started before, inside and after core resets of 4, 6 and 8 clk_core cycles, at four
       phases of the reset against pclk. A read whose setup phase starts between the fall and the rise of
       ``rst_core_n`` must end with ``apb_pslverr`` and read data 0, even when the core has left reset before
       it answers, because the APB side sees every core reset of 4 cycles or more (section Core reset alone).
       This is stricter than the interface specification, which lets a read near either edge of the reset
       return data.
   * - ``scan_run``
     - Capture mode (``scan_mode`` at 1, ``scan_en`` at 0) after the normal start-up, with register accesses,
       ``ENABLE`` off and on, traffic and the counters, then both resets pulsed in capture mode and traffic
       again, and ``scan_mode`` back at 0 at the end. While ``scan_mode`` is 1 the monitors do not check the
       cycles after a release, because the bypass takes the ports out of reset on the first edge.

The coverage of the runs is given with the sign-off runs in the README.

Clocks and test
---------------

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Clock
     - Period
     - Use
   * - ``clk_core``
     - 1.25 ns
     - Everything except the APB-side registers. Setup uncertainty 30 ps, hold uncertainty 8 ps.
   * - ``pclk``
     - 5.0 ns
     - APB-side registers of ``vred_apb``, asynchronous to clk_core
   * - both, mode ``shift``
     - 10 ns
     - Scan shift with ``scan_en`` and ``scan_mode`` at 1

All crossings between the two clocks are inside ``u_apb``. Six single-bit signals cross through two-flop
synchronizers (``vred_sync``): the register request and the configuration request into clk_core, and the register
acknowledge, the configuration acknowledge, the core's request for a fresh copy and the core's reset state into
pclk. The register index, write data and configuration value cross as data held stable while the request that
qualifies them passes a synchronizer, and so do the reply data and error on the way back. Each crossing path is
limited to one clk_core period (1.25 ns) and has no hold check. The synchronizers themselves have no reset.

The paths from ``rst_core_n`` and ``rst_apb_n`` into the first flop of their synchronizers are limited to one period
of their clock without a hold check. In functional mode the reset ports reach no other flop and no output.

The four stage registers of each adder, each skid entry and each stage of the delay line are clock-gated by their
valid bit or write enable through ``vred_clock_gate``. The tag pipeline is not gated. In the scheduler each stored
entry of the leftover store, the level buffers, the per-tag beat counts, the queue pointers, the slot table, the
ready list and the seed queue has its own clock gate, enabled by that entry's write enable (802 gates), in place of
a hold multiplexer on every bit.

The design is full scan. The scan enable is also the test enable of the clock gates, and ``scan_en`` must be 0 in
functional use. ``scan_mode`` passes the raw reset ports around the synchronizers. There are 40 chains. Chain 4k+j
(j = 0 to 3) is chain j of tile k, chains 32 to 38 are the top's clk_core chains and chain 39 is its pclk chain.
Chains stay within one clock domain, so no lockup latch is needed.
The top's chains are stitched by location after global placement, in seven vertical strips of equal flop count,
and walked again in the clock tree's leaf order once the tree is built, so that most shift hops launch and capture
from one leaf buffer. The chains keep their members and ports, and none ends on a synchronizer's first stage.

After the tree, each SRAM's write clock is taken from the net two levels above its leaf, about 20 ps ahead of the
registers that feed it, against the SRAM's 50 ps of write hold. Writes have most of the period for setup.

Floorplan
---------

The top is a rectangle of about 2:1. The tiles stand in two rows of four. The ring runs east along the south row
(tiles 0 to 3, orientation R0) and west along the north row (tiles 4 to 7, orientation R180). Columns are numbered 0
to 3 from the west, and tile k and tile 7 - k share column k. A tile's ring input is on its west edge, its ring
output on its east edge, and its feed, inject, clock, reset and scan pins on its north edge, which faces the band in
both rows after the rotation.

The band between the rows holds the 16 operand SRAMs, four in each column. Each feeder sits between its tile's two
SRAMs, which face it with their pins. The two park SRAMs face each other across a channel of their own logic at the
west end, with the intake and the scheduler, beyond tile column 0. Like the lane SRAMs they stand at one offset
to the M5 tracks, since their pins can be reached only along M4 and from M5 straight above. The seed, result and APB logic sit at the east end. The SRAMs block M1 to M4,
so the intake bus runs on M6 over the tile rows (lanes 0 to 7 over the south row, lanes 8 to 15 over the north
row) and drops into the band at each column.

The load-return bus enters on the south edge and leaves on the north edge in a corridor centred on the spine
between tile columns 1 and 2. Bit i of ``ld_in`` sits directly below bit i of ``ld_out``. Its 577 pins on M7 at a
pitch of 64 nm take 36.9 um. The corridor is about 50 um wide and covers the spine and the adjacent tile edges.
The pass-through flops sit in the band at the spine. The intake bus on M6 and the load-return bus on M7 cross there.

The operand pins are on the west edge, the data of elements 0 to 7 beside the south row, that of elements 8 to 15
beside the north row, and the control pins beside the band together with ``clk_core``, ``rst_core_n``,
``scan_en`` and ``scan_mode``. The seed and result pins are on the east edge beside the south row, the APB pins
beside the north row, and ``pclk`` and ``rst_apb_n`` beside the band. Each tile's four chains meet their port pairs
on the south or north edge beside that tile, clear of the load-return corridor.

Sizes and margins
~~~~~~~~~~~~~~~~~

The tile's outline follows from its synthesized cell area, and the top's from the tile's outline and the top's own
cell area. Both count every flop as its scan flop (``SDFHx1`` in place of ``DFFHQNx1``).

The tile's core holds its cell area at 60% utilization. It is square, with the width on the 0.432 um grid common to
the sites and the M4 and M5 tracks and the height in whole rows of 0.27 um, and a margin of 1.08 um surrounds it.

The band must hold the SRAMs upright (33.6 um with a halo of 1.08 um above and below, 35.76 um) and, in its rows,
the feeders, the intake's write pipeline and the pass-through flops. The rows between each tile's facing SRAM pair
give 64.96 um of width between halos at the measured tile width, or 2,315 um2 beside the SRAMs. The eight feeders
alone need about 2,970 um2 with scan flops, so the band needs full-width rows above and below the SRAMs as well:
12.84 um in all, about 3,160 um2 over the tile array. The least band is therefore 48.6 um. This departs from the
architecture plan's band of about 38 um, which assumed that the feeder logic fits between the SRAM pairs.

The top's free area is its core less the tiles and the SRAMs, each with its halo, and it holds the top's own cells
at 54%. With A the top's cell area, the core area is:

- A / 0.54 for the free area,
- 2 (H + 1.08) (4 W + 3 x 4.32 + 2 x 2.16) for the tile rows with their halos, where W x H is the tile outline,
- 18 x (8.36 + 2 x 1.08) x (33.6 + 2 x 1.08) = 6,771 um2 for the SRAMs with their halos.

For 2:1 the core height is the square root of half the core area, in whole rows, and the band is that height less
two tile heights, but not less than the least band. The width is the core area over the height, on the 0.432 um
grid. The tile's figures and the top's cell area below are measured. They come from the synthesis of the RTL as of
02:03 UTC, with the scheduler's clock gates and its store of 50 entries.

RTL freeze
~~~~~~~~~~

The RTL and the outlines are frozen from commit a3ffd69 on, after the changes that the first whole sign-off runs
and the plan's second reading called for (the synchronized reset assertion, the waiting limit of ordered
reductions and the seed gaps). The outlines are fixed in flow/tile/outline.mk (die 58.320 x 58.320 um, core from
1.080 to 57.240 um) and flow/top/outline.mk (die 370.224 x 187.380 um, core from 2.160 to 368.064 um in x and to
185.220 um in y); outline.py is not run again. A later change to the RTL needs a reason from a sign-off report, a
review or a failing test, and from here CI also runs the coverage check.

One change was made after the freeze. Sign-off's comparison of the top's routed netlist with its RTL failed on
5,576 of 28,229 registers, all behind the level buffers of ``vred_sched_tree``. Their control bits were unpacked
arrays of two and three dimensions, which the comparison's reader stored with entry e at bit 2 - e of one word per
level, while synthesis named each register by its entry, so registers of entry 0 were paired with those of entry 2.
A simulation of the module's RTL, that reading and its synthesized netlist side by side from reset (16 runs of
20,000 cycles) found the reading equal to the RTL in every run, and the netlist equal in 14. In the other two, free
random inputs made the partner search read past the end of the 50-entry store, where the RTL holds x and the netlist
any value. The control bits now keep their entries in packed dimensions, which every reader orders alike.

.. list-table::
   :header-rows: 1
   :widths: 26 24 50

   * - Item
     - Value
     - Derivation
   * - Tile outline
     - 58.320 x 58.320 um
     - 10,230 cells of 1,889.4 um2 at ``SKID_DEPTH`` = 12, 60% of a core of 56.160 x 56.160 um. The routed
       tile reaches 65.8%.
   * - Top cell area A
     - 16,428 um2
     - 88,012 cells, every flop counted as a scan flop
   * - Top free area
     - 30,422 um2 (planned)
     - A / 0.54
   * - Core
     - 365.904 x 183.060 um (planned)
     - Free area, 29,767 um2 of tile rows and 6,771 um2 of SRAMs, 2.00:1
   * - Band height
     - 66.42 um (planned)
     - 183.06 um less two tile heights, above the least band of 48.6 um
   * - Die
     - 370.224 x 187.380 um (planned)
     - Core plus 2.16 um on each side
   * - Channel between tile columns
     - 4.32 um
     - Room for the ring wires, on the 0.432 um grid. The specification's limit is 10 um. No rows are left in the
       channels.
   * - East end
     - 10.8 um
     - Seed, result and APB logic beside their pins
   * - West end
     - 108.9 um (planned)
     - The rest of the width, at least two SRAM widths plus 10 um (26.72 um) for the park SRAMs
   * - Feeder gap
     - 11.36 um, 9.20 um beside the spine
     - Half of what remains of the tile width after four SRAM widths (33.44 um) and 2.16 um between the
       column's two pairs. Columns 1 and 2 pack their SRAMs 4.32 um away from the spine.

The placed top uses 54.2% of its free rows with the synthesized cells and 62.8% with the buffers and tie cells that
the flow adds.

In the band the SRAMs stand in the middle, and the rows above and below them take the feeders' remaining logic,
the intake's write pipeline and, above the south row at the spine, the 577 pass-through flops in 26 bit-ordered
columns of 23 rows under their pins.

Utilization of the top is its standard-cell area over this free area. The utilization reported at sign-off counts
the macros and is a different figure.

Register slices
~~~~~~~~~~~~~~~

The registers of the datapath are placed by the slice placement script in bit-ordered columns before global
placement, and the logic is placed around them. These are the tile's hop register, skid buffer, adder stage registers
and delay line, and at the top the pass-through flops. The top also places the 1,024 data flops of the intake
register at the west edge, each in the row of its ``op_data`` pin, to avoid the long input paths that the placer
otherwise makes by drawing them toward the far columns. For the same reason the flops of ``op_ready``,
``seed_ready``, ``res_valid`` and ``apb_pready`` stand beside their pins.

The script (flow/tile/slices.tcl and flow/top/slices.tcl) runs in the floorplan stage once the taps and end caps
stand. It finds its registers by instance name among the sequential cells, clock gates excepted, and a slice that
matches no register stops the floorplan. Every register it places is fixed (FIRM, written as FIXED in DEF), and its
site, the lower left corner of the cell in um, is written to slice_sites.tsv. The counts below are those of the
current layout (the tile of 068d19d and the top of da60af8).

.. list-table::
   :header-rows: 1
   :widths: 12 22 26 10 30

   * - Level
     - Slice
     - Instance names
     - Registers
     - Column
   * - Tile
     - ``hop``
     - ``hop_*``
     - 82
     - First column at the core's west edge
   * - Tile
     - ``skid_0`` to ``skid_11``
     - ``g_skid[e].*``
     - 130 each
     - One column per entry, east of the hop column
   * - Tile
     - ``add0_stage1`` to ``add0_stage4``
     - ``u_add0.s1_*``, ``s2_*``, ``s3_*``, ``out_*``
     - 139, 139, 194, 71
     - At 0.08, 0.22, 0.36 and 0.48 of the datapath width
   * - Tile
     - ``delay_0`` to ``delay_3``
     - ``g_delay[i].*``
     - 65 each
     - At 0.13, 0.27, 0.42 and 0.53
   * - Tile
     - ``add1_stage1`` to ``add1_stage4``
     - ``u_add1.s1_*``, ``s2_*``, ``s3_*``, ``out_*``
     - 139, 139, 194, 70
     - At 0.61, 0.72, 0.84 and 0.96
   * - Top
     - Pass-through
     - ``u_ldpass.out_data``, ``out_be``, ``out_valid``
     - 577
     - 26 columns of 23 rows in the band, centred on the spine
   * - Top
     - Intake
     - ``u_intake.s1_data[i]``
     - 1,024
     - West edge, in the row of ``op_data[i]``
   * - Top
     - Handshake
     - The flop that drives ``op_ready``, ``seed_ready``, ``res_valid`` or ``apb_pready``
     - 4
     - Beside its pin, west for ``op_ready`` and east for the others

In the tile the columns are 1.65 um apart (the width of ``SDFHx1``, 1.35 um, plus 0.3 um). The hop register takes
the first column and each skid entry the next one. After one empty column the datapath slices share the rest of the
core's width, each centred at its fraction of that width. Within a slice the registers are ordered by the bit index
at the end of their name, then by name, and spread evenly from the bottom row to the top of the core's 208 rows. A
slice of more registers than 85% of the rows is split over neighbouring columns at a pitch of the widest flop
plus two sites, so the third stage of each adder takes two columns. A register whose site is taken by a tap, an
end cap or an earlier slice moves to the nearest free site within 16 sites in its row.

At the top, bit k of the pass-through register (data 0 to 511, byte enables 512 to 575, valid 576) stands in column
k / 23 and row k mod 23, counted up from the band's lower edge in the rows that cross the spine. The 26 columns share
the 36.93 um of the pins and are centred on the spine, each under the middle pin of its 23 bits, so every bit wires
almost straight from ``ld_in`` through its flop to ``ld_out``. In each row a flop takes its column's site or the
next free site east of it. An intake flop takes the first free site from four sites inside the core's west edge, in
its pin's row or the nearest row within six. The handshake flops are found by tracing back from the port through at
most three cells of one input each.

The script can be run alone on a floorplan database that holds its taps and no placed standard cells:

.. code-block:: sh

   make slices-tile SLICE_DB=build/copy/2_3_floorplan_tapcell.odb
   make slices-top SLICE_DB=build/copy/2_3_floorplan_tapcell.odb SLICE_OUT=build/slices/trial

Each target writes slices.odb, slice_sites.tsv and slices.log to ``SLICE_OUT`` (build/slices/vred_tile or
build/slices/vred by default) and never writes into the flow's results. Flops that an earlier run fixed are
released first, so a copy of the flow's 2_3_floorplan_tapcell.odb gives the sites that the flow's own run wrote. On
copies of that database for the tile of 068d19d and the top of da60af8, both targets wrote a sites file equal byte
for byte to the flow's slice_sites.tsv (2,987 and 1,605 registers), and every instance stood where it stands in
the flow's database.

In the routed database at least 95% of the slice registers must lie within 1 um of their sites. The own checks
measure 2,987 of 2,987 in the tile and 1,605 of 1,605 at the top (own_checks, on the routed tile of 068d19d and
the top of da60af8, run E).

Power
-----

The tile's grid has M1 and M2 rails under the rows and M5 straps 0.12 um wide, a VDD and VSS pair every 5.4 um. The
grid ends on M5, and the M5 straps are the tile's supply pins, so M6 and M7 over the tiles stay free for the top's
signals. The top has the same rails, M5 straps at a pitch of 2.7 um in its own area, and a mesh on M8 (1.6 um straps
every 5.4 um for each net) and M9 (2.0 um straps every 6.48 um for each net), the widest the rules allow. Via stacks
from M5 to M8 leave M6 and M7 free. The mesh drops onto the tiles' M5 straps and onto M5 straps at a pitch of 0.96
um over each SRAM's M4 supply bars. Each SRAM draws its current through the via stacks where those straps meet M8. At a
pitch of 1.92 um the static analysis put the east SRAM's supply pin 14.1 mV low, against at most 9.4 mV for the
cells around it, so the pitch was halved to double the stacks. The M9 straps are the block's supply pins. The
analysis takes the supply from pads of 16 um every 50 um on each rail, with the VDD and VSS pads offset by 25 um
(planned, until the chip's bump map is known).

The static IR drop limit of 3% per rail is shared between the levels, whose drops add: 1% in the tile and 2% at the
top. Sign-off's analysis adds 4 mW to the Liberty power of each SRAM (see SRAM power below). A first static analysis
of the placed top at the slow corner, with 12 to 18 mW for each tile and no clock tree, gives a drop of 1.21% on VDD
and 1.82% on VSS, within the top's 2%. Sign-off's analysis of the routed top, with each tile at the 4.55 mW of its
own run, gives 1.60% on VDD and 1.48% on VSS with the denser SRAM straps (2.02% and 1.95% before them). The SRAM's
power view is typical only, so these figures are estimates. The platform gives M8 and M9 no resistance, and the flow
sets their resistance from the extraction rules before its drop analysis.

SRAM power
~~~~~~~~~~

The SRAM's Liberty view is typical only, so every figure in this section is an estimate. The view puts the
internal energy on the clock pins, 1.345 pJ on each rise and each fall of ``rclk`` and of ``wclk``, with the same
value at both table points (9 and 227 ps of input slew), and gives 128.9 uW of leakage. A read is counted as one
cycle of ``rclk`` (2.69 pJ) in a cycle in which ``ren_in`` is 1 at the rising edge of clk_core, and a write as one
cycle of ``wclk`` (2.69 pJ) in a cycle in which ``wen_in`` is 1. The wrapper ties these enables to ``rd_en`` and
``wr_en`` (``park_a_*``, ``park_b_*`` from the scheduler, ``lane_rd_en[k]`` from feeder k for lanes 2k and 2k+1,
``lane_wr_en`` from the intake). The power of one SRAM at 800 MHz is then 0.8 GHz x (reads per cycle + writes per
cycle) x 2.69 pJ + 128.9 uW.

The accesses were counted over the windows in which the testbench measures its throughput figures, with ``make
sram-power`` at 30af3d6. In the ordered window of ``workload`` (2,271 cycles at one beat per cycle) each operand
SRAM is written in every cycle and read in 99.2% of them, park SRAM A is read and written in 41% of the cycles and
park SRAM B in 28%. In the two long trees of ``tree_long`` (7,168 cycles each at 0.5 beat per cycle) each operand
SRAM is read and written in half of the cycles and the park SRAMs are idle.

.. list-table::
   :header-rows: 1
   :widths: 34 13 13 14 13 13

   * - Run and window
     - Park SRAM A
     - Park SRAM B
     - 16 operand SRAMs
     - Operand SRAM, each
     - All 18
   * - ``workload``, ordered window
     - 1.89 mW
     - 1.35 mW
     - 70.6 mW
     - 4.42 mW
     - 73.9 mW
   * - ``tree_long``, trees of 4,096 and 4,097 beats
     - 0.13 mW
     - 0.13 mW
     - 36.5 mW
     - 2.28 mW
     - 36.8 mW
   * - Clock pins charged at every edge, any run
     - 4.43 mW
     - 4.43 mW
     - 70.9 mW
     - 4.43 mW
     - 79.8 mW

The 4 mW per SRAM set for the drop analysis is conservative for both park SRAMs and for the operand SRAMs under tree
traffic. It is not conservative for the operand SRAMs under the sustained ordered workload, which come to 4.42 mW,
10% above it. The view's clock tables carry no condition on the enables, so a power tool charges them at every edge
and gives 4.43 mW for each SRAM whatever the traffic, as the last row shows.

Sign-off's power check of run E (da60af8) gives 228.2 mW for the block at the typical corner (TT), mode func, on
the whole run ``test=workload`` (6,610 cycles of clk_core at 1.25 ns, start-up and the mixed part included),
simulated at gate level on the routed netlist. It counts each SRAM from its Liberty view at every edge (4.44 to
4.47 mW, 80.2 mW for the 18) and adds the 4 mW of its ``macro_mw`` setting on top, so the SRAMs stand at 8.45 mW
each and 152.2 mW together. The rest is 36.4 mW for the eight tiles at the 4.55 mW of their own run and 39.6 mW of
the top's own cells. The static drop analysis takes the same instance powers, so its 1.60% on VDD rests on nearly
twice the largest SRAM estimate above. Counted once, from the Liberty view alone, the block would come to 156.2 mW.

Tile port budgets
-----------------

The tile is timed alone with budgets at its ports, derived from the top's paths between tile and top registers. A
budget is the delay outside the tile, counted from the mean clock arrival at the registers. The tile keeps the
period (1,250 ps) less the setup uncertainty (30 ps) and the budget. For a path from one tile to another, the
sender's output budget and the receiver's input budget must together cover 1,220 ps and the wire between the pins.

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 50

   * - Ports
     - Budget
     - Inside
     - Outside the tile
   * - ``ring_in_*``
     - 600 ps in
     - 620 ps
     - The previous tile's ring output registers. Inside, the pins drive only the hop register.
   * - ``ring_out_*``
     - 700 ps out
     - 520 ps
     - The next tile's hop register, and for tile 7 also the scheduler's capture register. With the input
       budget this leaves 80 ps for the wire, which covers the longest hop (tile 7 to tile 0, about 100 um
       across the band).
   * - ``inject_*``
     - 350 ps in
     - 870 ps
     - The scheduler's inject registers at the west end. Inside are the operand select and the first adder
       stage.
   * - ``feed_*``
     - 450 ps in
     - 770 ps
     - The feeder's registers in the band. Inside is the write of a skid entry.
   * - ``feed_credit``
     - 500 ps out
     - 720 ps
     - The feeder's credit count
   * - ``rst_core_n``
     - 600 ps in
     - 620 ps
     - The top's reset synchronizer, one for the eight tiles with a long buffered wire
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 600 ps
     -
     - The top's scan ports, static in functional use

In mode ``shift`` every tile port has a budget of 3.0 ns against the 10 ns clock. The earliest arrival is taken as 0
at every port, which is conservative.

Size
----

The counts come from synthesis at the slow corner. The tile was synthesized flat at ``SKID_DEPTH`` = 12, with a
second run that keeps ``vred_fpadd`` as a module for the per-unit counts. The top was synthesized flat with the
tiles and SRAMs as boxes, first before the scheduler's tree mode was written, with a second run that keeps the
units for their counts.

.. list-table::
   :header-rows: 1
   :widths: 40 22 38

   * - Unit
     - Planned (cells)
     - First synthesis (cells)
   * - ``vred_fpadd``, each of two per tile
     - 6,000
     - 3,292 (546 registers)
   * - Hop register, skid buffer, delay line, tag pipeline, operand select
     - 4,500 at ``SKID_DEPTH`` = 8
     - 3,648 at ``SKID_DEPTH`` = 12 (2,031 registers), about 165 cells for each skid entry
   * - ``vred_tile``
     - 16,500 to 20,000
     - 10,230 flat (3,122 registers), 9,569 at ``SKID_DEPTH`` = 8. 12,098 after routing with clock tree,
       hold and repair buffers.
   * - Scheduler (``vred_sched``, ``vred_sched_ready``, ``vred_sched_tree``)
     - 14,000 to 18,000, and 5,000 to 6,000 for the level buffers and leftover store
     - 27,933 (6,458 registers) in ordered mode only. With tree mode and a store of 50 entries 75,598 (17,229
       registers), mostly storage. 50,923 with a clock gate on each stored entry, and 57,642 (18,150 registers) with
       the oldest-first finishing order.
   * - Feeders, eight
     - 5,000 with the intake
     - 17,857 (2,268 each, 670 registers each, of which 256 are mask flops)
   * - Intake and write pipeline
     -
     - 7,995 (3,111 registers)
   * - Result
     - 3,000 with the four below
     - 2,529
   * - Seed
     -
     - 1,019
   * - APB registers and crossings
     -
     - 846
   * - Pass-through
     -
     - 1,154 (577 registers)
   * - ``vred`` own cells
     - 27,000 to 32,000
     - 56,448 flat before tree mode (16,728 registers). 107,629 with tree mode and a store of 50 entries
       (28,241 registers, 17,790 um2 with scan flops). 88,012 with the scheduler's clock gates (28,427
       registers, 16,428 um2 with scan flops, RTL as of 02:03 UTC).
   * - Whole block
     - 170,000 to 190,000
     - 169,852 (eight tiles and the top as of 02:03 UTC)

``SKID_DEPTH`` is 12. The rule sets it within 6 to 12 to come nearest 20,000 cells per tile, and since no depth in
that range comes near, the largest is taken. Throughput does not depend on it. The tile is about half the planned
size, because each adder takes about 3,300 cells rather than 6,000 and each skid entry about 165 cells with its own
clock gate in place of hold multiplexers. The top's own logic is about twice the plan, mostly in the scheduler's
tables and the feeders' decision line and mask flops. The planned sizes are corrected to the counts, not padded or
cut.

At RTL freeze the planned sizes became the first synthesis: about 10,200 cells for the tile and about 89,500 of
the top's own (89,517 in sign-off's count, 89,055 with buffers and ties aside). Each level's ceiling is twice its
planned size, 20,400 cells for ``vred_tile`` and 179,000 for ``vred``, and the frozen outlines are bounds of their
own (die area at most 3,401.3 um2 for the tile and 69,373 um2 for the top). Sign-off's size check on the layout of
commit da60af8 counts 10,177 cells in the tile and 89,055 in the top, buffers and ties aside, and the dies are
3,401.2 um2 and 69,372.6 um2.

Release 1.1
-----------

Release 1.1 changes how ``CTRL.ENABLE`` comes out of an APB reset, so that firmware can configure the core before
traffic starts. ``ENABLE`` resets to 0, the APB side pushes that 0 to the core's copy once it leaves reset, and ID
reads 0x5652_0101. The interface specification gives the behaviour of both releases. The tile does not change.

The change is made as a functional ECO on the routed top of release 1.0, so that its layout is kept and only the
cells that the change needs are touched. The 1.0 RTL, testbench and layout scripts stay as they are, and make
still rebuilds the 1.0 database from them.

RTL and testbench
~~~~~~~~~~~~~~~~~

The RTL change is a patch of ``vred_apb`` in eco/. In the APB side's reset, ``ctrl_enable`` takes 0 in place of 1
and ``cfg_pending`` takes 1 in place of 0, so the configuration handshake starts a push of the reset value on the
first cycle out of reset, exactly as after a write. The ID constant changes in its last bit. No register is added
or removed, so the scan chains are unchanged. The testbench patch, also in eco/, enables the block by an APB
write after each reset that leaves it at 0 and adds three tests to the runs of the section Testbench runs. A core
reset alone takes a fresh copy of the APB side's value, so no write follows it. Make applies both patches to a copy
under build/eco/ and synthesizes the copy with the project's script.

.. list-table::
   :header-rows: 1
   :widths: 18 26 56

   * - Test
     - Run
     - Checks
   * - ``reset_enable``
     - with ``reset_apb``
     - Each reset alone and both together in mid-traffic, with a beat, a seed and an APB read offered in the first
       cycle after each. The ports stay closed until ``ENABLE`` is written, except after a core reset alone with
       ``ENABLE`` set, and the first items are then taken and summed correctly.
   * - ``apb_close``
     - with ``reset_apb``
     - An APB reset alone with 48 reductions in flight. The ports close within the bound, and every reduction
       already accepted returns its result while they stay closed.
   * - ``version``
     - with ``apb``
     - ID reads 0x5652_0101, and CTRL reads 0 after each kind of reset.

Gate-level plan
~~~~~~~~~~~~~~~

``eco/plan.py`` compares the routed 1.0 netlist with the synthesized patched netlist by simulating both from the
registers, ports and macro outputs, which keep their names in both. Uniform random patterns miss rare functions
such as an address decode, so most of the 16,384 patterns are biased towards all zeros or all ones, for every
input together or for each input on its own. Each register input, clock-gate enable, macro input and output port
whose function differs is a changed sink. For each, the patched netlist's fan-in cone is copied back to the first
nets whose function the routed netlist already has, looked up first in the old cones of the changed sinks and
then in the cones of the other sinks of the same module. A net whose complement exists gets an inverter in place
of a copy. The routed gates that then drive nothing are removed.

On the 1.0 layout the plan finds three changed sinks among 35,039: the data inputs of ``u_apb.ctrl_enable``,
``u_apb.cfg_pending`` and ``u_apb.read_data[0]``. It adds five gates and removes five:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Cells
   * - Added
     - ``OAI21x1`` and ``AND2x2`` for the two reset values, ``INVx1``, ``AO331x1`` and ``AND2x2`` for bit 0 of
       the read data
   * - Removed
     - ``AO21x1``, ``OR2x2``, ``AND3x1``, ``AND4x1``, ``INVx1`` of the old cones
   * - Nets whose pins change
     - 14 kept, 5 new, and the 5 outputs of the removed gates (24)

Layout
~~~~~~

``eco/eco.tcl`` works on a copy of the 1.0 routed database:

1. The fill and decap cells are taken out, each remembered with its place, and an incremental global route is
   opened.
2. The plan's edits are made. Each new cell starts at the middle of the pins that it connects to.
3. Every other cell is locked for the detailed placement, so that only the new cells move to legal sites.
4. The fill is put back in its old places except where a new cell stands, and the remaining gaps are filled.
5. A path through a new cell that misses setup, or a new cell whose output misses the slew or load limit, gets a
   larger drive of the same gate. A hold miss stops the stage.
6. The wires of the nets whose pins changed are removed, and the global route is closed. The detailed router then
   routes only those nets.

The flow's own last steps then extract the parasitics, write the netlist and merge the GDS with the tile's, in a
work folder of their own. The equivalence checker proves the ECO's routed netlist equal to the patched
synthesized netlist with scan off, before sign-off runs.

Sign-off of the ECO
~~~~~~~~~~~~~~~~~~~

The ECO has its own sign-off configuration with the locked limits of ``vred``. Its ``[frozen]`` table starts from
the 1.0 routed layout, rebuilt by make, and keeps ports, pins, pin order, outline, clock tree and placement. Its
``except`` list names the five removed gates. The ECO's own targets are goals on the frozen figures, set from the
plan:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - At most
     - From the plan
   * - ``cells_added``
     - 5
     - five new gates
   * - ``cells_removed``
     - 5
     - five gates of the old cones
   * - ``cells_moved``
     - 0
     - only new cells are placed
   * - ``nets_rerouted``
     - 24
     - 14 kept nets whose pins change, 5 new nets, 5 nets of the removed gates

The goal on ``nets_rerouted`` was first set to 19, from a count that left out the nets of the removed gates, and the
first frozen run failed it at 24. The plan now computes the count itself, and the goal follows it.

The 900 MHz grade
-----------------

The 900 MHz grade is the same block, with the function of release 1.1, closed at 1.111 ns at the slow corner (SS,
0.63 V, 100 C) for the high-frequency part of the processor. Its levels are ``vred_tile_900`` and ``vred_900``.
The modules keep their names ``vred_tile`` and ``vred``, and clocks, modes, ports and instance names stay as in
1.1. Both levels keep the outlines, pin sides and pin positions of release 1.1, so that the grade drops into the
same place in the chip floorplan. It is a new implementation of both levels from the sources, not an ECO. The
800 MHz grade stays at release 1.1 and make still builds it.

What stays and what changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every latency stays in clk_core cycles: the four-cycle adders, the 72-cycle lap and the 72n + 8 bound, and with
them the throughput goals. The port budgets stay in ps, since the wires and registers outside the block do not get
faster, and so do the uncertainties (30 ps setup, 8 ps hold), pclk at 200 MHz, scan shift at 100 MHz, the SLVT cap
of 28% at each level, the IR-drop shares (1% in the tile, 2% at the top) and the slice target of 95% within 1 um.

The grade's sources are a copy of the 1.1 sources (rtl/ with the patch of release 1.1) under build/g900/, with one
patch of its own in grade900/ that holds the core's reset state for the APB side (below). The tile's RTL is that
of 1.1. The testbench is that of release 1.1, unchanged, run at 1.111 ns. The layout scripts are those of 1.1:
flow/tile_900 and flow/top_900 hold their own config.mk, which names the grade's constraints, and links to every
other script of the 800 MHz levels, with one exception. The top's pin script of 1.1 gives each group of pins an
edge and a span and lets the io placer assign the pins in it, and that assignment follows the netlist: the first
900 MHz layout moved 1,228 of the 2,524 signal pins, which the drop-in forbids. The grade's top therefore places
every signal pin at its position in the routed 1.1 top, from a table that flow/pin_table.py writes from that
DEF (flow/top_900/pins_1.1.tsv). The tile's pins are placed one by one in 1.1 already and stay where they were.
The functional constraints of both levels are copies of the 800 MHz ones with
the clk_core period at 1,111 ps, and the one-period bounds on ``rst_core_n`` and on the crossings at 1,111 ps.
``rst_apb_n`` keeps its bound of one pclk period (5 ns), and the shift mode keeps its 10 ns clocks and budgets.
Make builds the grade with ``GRADE=900`` (flow/grade900.mk), in folders of its own.

Timing at 1.111 ns
~~~~~~~~~~~~~~~~~~

The period is 139 ps shorter, and every setup slack on clk_core falls by that much on the same layout. From the
routed 800 MHz sign-off, the tile's worst path (an inject input into the first adder's first stage, at +42.4 ps)
would go to about -97 ps, flat timing from +43.1 to about -96 ps, and the top from +99.5 to about -40 ps. At
placement the other adder stages had 175 to 200 ps and the scheduler-input path lost 36 ps between placement and
sign-off. The misses are therefore taken from the routed figures, and the levers were prepared in this order:
SLVT cells and upsizing on the critical cones, the tile/top budgets split again, port registers and scheduler
cones placed closer to their pins, and only then retiming inside a unit with the same cycle counts at its ports.

Synthesis and every repair of the layout work against the constraints they are given, so at 1.111 ns they size
the cones and pick SLVT cells for the shorter period. The first layout of each level at 1.111 ns, with no other
change, met timing at the flow's own analysis, and the first lever was enough. The figures below are sign-off's
and the project's flat timing on the released layout (runs/grade900.rst gives the runs).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - 800 MHz, routed (1.1)
     - 900 MHz, estimate from 1.1
     - 900 MHz, routed
   * - Tile setup, SS
     - +42.4 ps
     - -97 ps
     - +46.5 ps
   * - Top setup, SS
     - +99.5 ps
     - -40 ps
     - +65.4 ps
   * - Flat setup, SS
     - +43.1 ps
     - -96 ps
     - +41.3 ps
   * - Flat hold, FF
     - +7.6 ps
     -
     - +7.5 ps
   * - SLVT share, tile and top
     - 1.7% and 2.4%
     -
     - 1.9% and 1.0%

Sign-off's worst setup path of the tile at 1.111 ns is the one of 1.1: ``inject_ctl`` into the first adder's
operand alignment (``u_add0.s1_small[8]``), at +46.5 ps. Its dominant stage is the 350 ps input budget, then
about 630 ps of the exponent compare and shift select in 21 gates, 17 of them SLVT. The worst paths of both
levels are recorded in runs/grade900.rst.

Partition budgets
~~~~~~~~~~~~~~~~~

The tile keeps the period less the setup uncertainty and the budget. At 1.111 ns each inside figure falls by 139
ps:

.. list-table::
   :header-rows: 1
   :widths: 22 14 16 16 32

   * - Ports
     - Budget
     - Inside, 800 MHz
     - Inside, 900 MHz
     - Routed 900 MHz layout
   * - ``ring_in_*``
     - 600 ps in
     - 620 ps
     - 481 ps
     - +276.5 ps in the tile alone
   * - ``ring_out_*``
     - 700 ps out
     - 520 ps
     - 381 ps
     - +169.3 ps in the tile alone
   * - ``inject_*``
     - 350 ps in
     - 870 ps
     - 731 ps
     - +42.2 ps in the tile alone, +244.6 ps flat
   * - ``feed_*``
     - 450 ps in
     - 770 ps
     - 631 ps
     - +203.5 ps in the tile alone
   * - ``feed_credit``
     - 500 ps out
     - 720 ps
     - 581 ps
     -
   * - ``rst_core_n``
     - 600 ps in
     - 620 ps
     - 481 ps
     -

The inject inputs bind, as at 800 MHz. On the routed 900 MHz top the inject register's clock arrives 464 ps after
the clock port and its output reaches the tile's pin 138 ps later, so the top uses about 140 ps of the 350 ps
budget (78 ps at 800 MHz). The split was derived again from these paths, and it stays at 350 ps. The tile meets
its inject paths with 731 ps inside, and moving the top's spare 210 ps to the tile would only shift margin that
flat timing already shows (+244.6 ps on this path).

Threshold voltages
~~~~~~~~~~~~~~~~~~

Both levels keep the 1.1 rule: LVT first, so that flops and clock buffers are LVT, with RVT and SLVT free to
synthesis and repair. At 1.111 ns they pick SLVT for 1.9% of the tile's cells and 1.0% of the top's, against the
cap of 28% at each level. Nothing forces SLVT onto a cone. The SLVT count of each level is an own check on the
routed layout.

Adder stages
~~~~~~~~~~~~

The four stages of both adders stay as at 800 MHz. On the routed 900 MHz tile alone their worst setup slacks are:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Stage (endpoint registers)
     - ``u_add0``
     - ``u_add1``
   * - 1 (``s1_*``)
     - +42.2 ps, from ``inject_ctl``
     - +43.5 ps, from the delay line
   * - 2 (``s2_*``)
     - +100.4 ps
     - +91.8 ps
   * - 3 (``s3_*``)
     - +43.6 ps
     - +41.3 ps
   * - 4 (``out_*``)
     - +52.9 ps
     - +70.6 ps

Stages 1 and 3 bind and stage 2 has about 50 ps more, so moving work between stages would gain at most half of
that, and no retiming is needed.

Grid and IR drop
~~~~~~~~~~~~~~~~

Power rises with the clock, from 228 mW to about 248 mW at TT for the same activity per cycle, and each SRAM draws
4.5 mW in the drop analysis, the 4 mW of the requirements scaled to 900 MHz. The 1.1 top dropped 1.60% on VDD and
1.48% on VSS, which scales to about 1.8% of the 2% share. The M8 and M9 straps are the top's supply pins, where the
chip's grid lands, and stay as they are. Margin below them is in the M5 straps and the M5 to M8 via stacks, which
stand every 0.96 um over the SRAMs since 1.1. The grids of both levels are those of 1.1, since the sign-off drop
stays within the shares (runs/grade900.rst).

Core reset state at 900 MHz
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A core reset of 4 clk_core cycles lasts 5.0 ns at 800 MHz, one pclk period, but 4.44 ns at 900 MHz. The APB side
learns of a core reset through a two-flop synchronizer on pclk, and a reset state shorter than a pclk period can
fall between two pclk edges. A read of a core register set up inside such a reset is then sent to the core after
its release and returns data without ``apb_pslverr``, which the testbench's ``reset_glimpse`` run forbids.

In the grade, ``vred_apb`` holds the reset state that crosses to the APB side (``core_up``) low for 9 clk_core
cycles after the core's release. Every register request, read or write, that reaches the core while the state is
held is answered with ``apb_pslverr``, and a write then has no effect. The length follows from three cases, with T
the clk_core period and R the first edge on which the core's synchronized reset is high:

- Visibility. A core reset of the least length (2 cycles) holds the synchronized reset low for 2 cycles, or 1 if
  its first flop goes metastable, and ``core_up`` is low for that and the 9 held cycles, at least 10T = 11.1 ns.
  That is more than one pclk period and a synchronizer cycle (10 ns), so the APB side sees every core reset that
  the specification allows, at every phase of pclk.
- A read set up as ``rst_core_n`` rises. Its request is registered on the next pclk edge (5 ns) and reaches the
  core's capture register at most 5T later (a synchronizer with a metastable cycle, and two register stages),
  10.56 ns after the rise. R comes at least 2T after the rise, so the held state lasts at least 11T = 12.2 ns
  after it, and the read ends with ``apb_pslverr``. Seven held cycles (9T = 10.0 ns) would not be enough.
- A read after the release. R comes at most 4T after the rise, the held state ends by 13T = 14.4 ns, and the APB
  side's synchronizer sees it at most 15 ns later (an edge, a metastable cycle and the second flop), by 29.4 ns.
  A core-register read decides at the edge that ends its setup phase, so a read whose setup phase starts 5 pclk
  cycles (25 ns) after the rise, and decides at 30 ns, returns data. At 800 MHz 3 cycles sufficed.

The testbench has no metastability, so its reset runs see the best case of each edge and cannot tell 9 held cycles
from 7. The length rests on the reasoning above.

Bounds at 900 MHz
~~~~~~~~~~~~~~~~~

The interface specification gives some bounds in ns, or in both ns and cycles. Their values for the grade:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Bound
     - 800 MHz (release 1.1)
     - 900 MHz (release 2.0)
   * - clk_core period
     - 1.25 ns
     - 1.111 ns
   * - Power-up: both resets held together
     - 4 pclk cycles, 20 ns, 16 clk_core cycles
     - 4 pclk cycles, 20 ns, 18 clk_core cycles
   * - Core reset, least length
     - 2 clk_core cycles (2.5 ns)
     - 2 clk_core cycles (2.22 ns)
   * - Core reset that the APB side sees
     - 4 clk_core cycles or more
     - every core reset of 2 cycles or more (held 9 cycles after the release)
   * - Core-register access after a core reset returns data
     - setup phase 3 pclk cycles after the rise
     - setup phase 5 pclk cycles after the rise
   * - Fresh copy after a core reset, ports open
     - 30 ns (4 clk_core cycles and 5 pclk cycles)
     - 30 ns (4.44 ns and 5 pclk cycles, 29.4 ns)
   * - CTRL write to the core's copy
     - 10 pclk cycles (50 ns), ports one clk_core cycle later
     - 50 ns, ports 1.111 ns later
   * - Core's copy after an APB reset (1.1 behaviour), from the first pclk edge that samples ``rst_apb_n`` high
     - 13 pclk cycles (65 ns, 3 to leave reset and the CTRL bound of 10) and one clk_core cycle
     - 65 ns and 1.111 ns
   * - Seed port wait with a seed offered
     - 79 cycles seen, 151 cycles bound
     - the same in cycles (88 ns and 168 ns)
   * - Lone ordered reduction
     - 72n + 7 cycles (72n + 8 bound)
     - the same in cycles

Testbench
~~~~~~~~~

The grade's bench runs are those of release 1.1, the same twelve runs with nothing dropped, at ``+period_ns=1.111``.
The locked bench's core-reset offsets are fixed in ns (up to 1.24 ns after an edge), so at 1.111 ns its latest
falls land after the next edge, and it reaches no fall within 0.36 ns of an edge. The bench of tests/resets adds
checks of its own at fractions of the period, a sweep of core resets over the phases of pclk, and the two checks
of ``ENABLE`` that the 1.1 bench lacked. ``make bench-resets`` runs each test at 1.25 and at 1.111 ns on the
grade's RTL (tests/resets/README.rst gives each check and the wrong RTL that each was seen to fail on):

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Test
     - Checks
   * - ``reset_sweep``
     - A core reset of 4 cycles (and, in a second run, of 2 cycles) at 32 phases across a pclk period, with a
       RESULTS read set up on the first pclk edge after the fall. A read set up before the rise must end with
       ``apb_pslverr`` and data 0, and a read 5 pclk cycles after the rise returns data.
   * - ``reset_fraction``
     - Core resets falling at 0.05, 0.25, 0.5, 0.75, 0.9 and 0.99 of the period after an edge with a beat and a
       result offered and 40 reductions in flight: the outputs clear on E + 2, items transferred on E to E + 2 are
       dropped, and the block works again after the release.
   * - ``enable_hold``
     - ``rst_apb_n`` held low for 4 and 10 pclk cycles with ``ENABLE`` set and traffic: the ports stay open while
       it is low, and close within 65 ns and one clk_core cycle after the rise.
   * - ``enable_first``
     - A write of ``ENABLE`` = 1 set up on the first to fifth pclk edge after an APB reset: it completes, CTRL
       reads 1, and the ports open within the CTRL bound.

On the 1.1 RTL at 1.111 ns, ``reset_sweep`` fails at 3 of the 32 phases (the reset falling 2.11 to 2.42 ns after a
pclk edge, where a read set up inside the reset returned data without an error), while the locked bench's
``reset_glimpse`` passes there, since its four phases never reach that case. The sweep stretches one pclk low
phase before each reset, because at both periods the clocks are nearly commensurate (4 and 4.5 clk_core cycles a
pclk cycle) and moving the fall against pclk alone would leave the synchronized reset in the same place.

Sign-off of the grade
~~~~~~~~~~~~~~~~~~~~~

Each level has its own configuration with its locked limits: signoff/vred_tile_900.toml and signoff/vred_900.toml.
Their ``[frozen]`` tables start from the routed DEF of the same level of release 1.1, rebuilt by make from the 1.1
sources, and keep ports, pins, pin order and outline, so that sign-off judges the drop-in. The tile's port budgets
are those above. ``make signoff-900``, the second half of ``make signoff``, builds both levels of the grade from
the sources to GDS with views and pictures, and signs off ``vred_tile_900`` and then ``vred_900`` with the own
checks on the grade's layout.

Releases 1.2 and 2.1
--------------------

Releases 1.2 (800 MHz) and 2.1 (900 MHz) mend two faults at the ports of releases 1.1 and 2.0: a lone reduction
whose seed came in its first beat's cycle returned its result at 72n + 9, and a CTRL write during a core reset
reached the core only after the copy that the core took at its release. Their RTL is that of the earlier release
of the same grade with the patch in fixes/, which changes the scheduler and the APB side. Software sees no other
change, and ID still reads 0x5652_0101. The tiles do not change.

Seed in the first beat's cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A seed transferred in the cycle of its first beat is written to park SRAM A in the cycle in which that beat is
linked (a + 2). A seed write and a first-beat link of one tag in one cycle make the link startable, whether the
seed comes from the seed register or from the seed queue, and the take can come in that cycle, as with the seed
ahead (see the park bypass and the same-tag races). The result comes at 72n + 7 in both cases. The bypass adds 64
registers for the seed and a few gates to the take decision.

Fresh copy of CTRL after a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core takes no push of CTRL while it is in reset, so a push that meets the reset waits and is taken on the
first cycle after the release. A CTRL write that completes while a push is unacknowledged withdraws it: the request falls for one pclk cycle
and rises again with the new value. The push that the core takes at its release therefore carries every write that completed before ``rst_core_n`` rose. The request stays low for 4 (4.5) clk_core cycles, longer than the core's synchronizer needs, and
the data changes only as the request rises again, as for every push. Outside a reset the core takes a push within
three of its cycles after the request reaches it, and writes complete at most once in two pclk cycles, so a
withdrawal only meets a push that the core may take as the request falls. The core then holds the old value for
one push, and the new one follows within the CTRL bound.

In a core reset long enough for any push acknowledged before it to complete its handshake (4 pclk cycles), the
latest copy comes with a write on the last pclk edge before ``rst_core_n`` rises: the request rises again 5 ns
later, passes the core's synchronizer in 3 clk_core cycles at most, and the copy and the ports follow in 2 more,
at most 11.3 ns (10.6 ns at 900 MHz) after the rise, within the 30 ns of the interface specification. The reset
testbench's ``ctrl_in_reset`` measures 5.9 to 9.6 ns at 1.25 ns and 5.2 to 8.5 ns at 1.111 ns.

Layout
~~~~~~

Each grade has a new top from the sources, as the 900 MHz grade was built: the 1.0 layout scripts at 800 MHz
(flow/top_800, links to flow/top and the pin table of 1.1) and the 900 MHz grade's at 900 MHz. The mend adds 217
cells to the synthesized top of 1.1, 64 of them registers, across the scheduler's take decision and park read and
the APB side. An ECO as in release 1.1 would have to place them among the placed scheduler and repair the decision
paths around them, while a new top takes a few minutes and is repaired as a whole. Its ``[frozen]`` table starts
from the routed DEF of the 1.1 top and keeps ports, pins, pin order and outline, so that both grades still drop
into the place of 1.1. The tiles are those of 1.1 and 2.0, rebuilt from the same sources.

In both new tops the placer put a few input port registers (of ``op_mask`` and ``seed_tag``) far east, where the
tree's branches reach registers up to 75 ps after the west ones that clock most port registers. Sign-off bounds
each port register's arrival at the slow corner to the mean of all of them plus 62.5 ps (55.6 ps at 900 MHz). The
routed top therefore gets one more step in its final stage (``TOP_PORT_CLOCK_BOUND`` in each grade's make
include). Every port register whose arrival lies more than the bound less 12 ps past the mean is moved to the
latest leaf within 40 um that arrives inside that limit, by the ECO stage's script with flow/top/port_clock.tcl as
its edits. A register clocked earlier launches earlier, so each load of its outputs left with less than 8 ps of
hold slack gets a delay cell (HB4xp67, about 35 ps at the fast corner) for every 30 ps short. The router then
reconnects the changed nets, and the flow's extraction, reports and GDS run again. The top of release 1.0 does
not take this step.

The port budgets count from the mean clock arrival at all of the block's registers, the tiles' among them. The
sign-off helper's ``at_mean_arrival`` leaves out the registers of a block read by its timing view, so in the layout
and at sign-off its reference is the register nearest the mean of the top's own registers, which the tiles'
earlier registers would pull about 13 ps earlier at FF. Against that reference the layout's hold repair leaves
input paths short by as much. The 900 MHz constraints therefore move the least input delay and the greatest output
delay of every clk_core port by the reference's lead over the mean of all (``tile_offset``), taken from the
arrival and slew at each tile's clock pin and a table of the tile's mean insertion from that pin at each corner,
which ``make tile-clock-900`` measures on the routed tile. Read flat, the lead is 0. The own flat check holds each
tile's insertion, read flat, to the table. The 800 MHz constraints keep the helper's reference as it is. ``make signoff`` builds
releases 1.0 and 1.1 and compares their routed netlists with the released ones, then builds and signs off the
800 MHz grade (``vred_tile``, ``vred``) and the 900 MHz grade (``vred_tile_900``, ``vred_900``), each top beside the
own checks on its layout and the reset testbench on its RTL.

