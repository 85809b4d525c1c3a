Interface of vred
=================

The block has three handshake ports on clk_core (operand intake, seed and result), the load-return pass-through on
clk_core, an APB slave on pclk, and scan ports. Its behaviour behind the ports, the misuse list and the resets are
described in the specification. This document gives what is seen at the ports and registers.

Releases
--------

Release 1.0 and release 1.1 differ only in how ``CTRL.ENABLE`` and the core's copy of it come out of a reset, and
in the version that ID reads. In 1.1, ``ENABLE`` resets to 0 after ``rst_apb_n``, alone or with ``rst_core_n``, and
the core's copy follows within the CTRL bound, so the operand and seed ports accept nothing until software writes
``ENABLE`` = 1. This lets firmware configure the core before traffic starts. Where a value below differs between the
releases, the row gives both, marked 1.0 and 1.1; every other row applies to both.

Release 2.0 is the 900 MHz grade of release 1.1: the same function, ports and registers, with clk_core at 1.111
ns. Its pins and outline are those of 1.1. It holds the core's reset state for the APB side 9 clk_core cycles
after the release, so that the APB side sees every core reset of 2 cycles or more. Where a bound differs at 900
MHz, the row gives the 2.0 value beside the other.

Releases 1.2 and 2.1 are the current releases of the two grades. They behave as 1.1 and 2.0 do in everything that
this document states, and meet two rules that those missed: the latency bound of a lone ordered reduction whose
seed comes in the cycle of its first beat, and the fresh copy of CTRL after a write during a core reset. Where a
row names 1.1 or 2.0, it holds for 1.2 or 2.1 as well.

Ports
-----

In the column "in reset", a value applies from the third rising edge of the port's clock after the domain's reset
port is sampled low until the domain leaves reset (see the specification, section Resets). Data outputs without a
reset value are meaningful only with their valid bit.

.. list-table::
   :header-rows: 1
   :widths: 20 6 7 10 20 37

   * - Port
     - Dir
     - Width
     - Clock
     - In reset
     - Meaning
   * - ``clk_core``
     - in
     - 1
     -
     -
     - Core clock, 1.25 ns (1.111 ns in 2.0)
   * - ``pclk``
     - in
     - 1
     -
     -
     - APB clock, 5.0 ns, asynchronous to clk_core
   * - ``rst_core_n``
     - in
     - 1
     - clk_core
     -
     - Core reset, active low, asynchronous. It is sampled on clk_core, which must run while it is low.
   * - ``rst_apb_n``
     - in
     - 1
     - pclk
     -
     - APB reset, active low, asynchronous. It is sampled on pclk, which must run while it is low.
   * - ``op_valid``
     - in
     - 1
     - clk_core
     - ignored
     - A beat is offered
   * - ``op_ready``
     - out
     - 1
     - clk_core
     - 0
     - The block takes the offered beat
   * - ``op_data``
     - in
     - 1024
     - clk_core
     - ignored
     - Element i (0 to 15) is ``op_data[64*i+63:64*i]``, binary64
   * - ``op_mask``
     - in
     - 16
     - clk_core
     - ignored
     - ``op_mask[i]`` = 1: element i takes part. 0: element i is a null.
   * - ``op_tag``
     - in
     - 7
     - clk_core
     - ignored
     - Reduction tag
   * - ``op_mode``
     - in
     - 1
     - clk_core
     - ignored
     - 0 ordered, 1 tree. Read on the first beat only.
   * - ``op_first``
     - in
     - 1
     - clk_core
     - ignored
     - First beat of a reduction
   * - ``op_last``
     - in
     - 1
     - clk_core
     - ignored
     - Last beat of a reduction. A beat can be both first and last.
   * - ``seed_valid``
     - in
     - 1
     - clk_core
     - ignored
     - A seed is offered
   * - ``seed_ready``
     - out
     - 1
     - clk_core
     - 0
     - The block takes the offered seed
   * - ``seed_data``
     - in
     - 64
     - clk_core
     - ignored
     - Initial partial sum, binary64
   * - ``seed_tag``
     - in
     - 7
     - clk_core
     - ignored
     - Tag of the seed's reduction
   * - ``res_valid``
     - out
     - 1
     - clk_core
     - 0
     - A result is offered
   * - ``res_ready``
     - in
     - 1
     - clk_core
     - ignored
     - The receiver takes the offered result
   * - ``res_data``
     - out
     - 64
     - clk_core
     - not reset
     - Result, binary64
   * - ``res_flags``
     - out
     - 5
     - clk_core
     - not reset
     - NV (bit 4), DZ, OF, UF, NX (bit 0), ORed over the reduction
   * - ``res_tag``
     - out
     - 7
     - clk_core
     - not reset
     - Tag of the result
   * - ``ld_in_data``, ``ld_in_be``, ``ld_in_valid``
     - in
     - 512, 64, 1
     - clk_core
     - passed on
     - Load return from the south neighbour
   * - ``ld_out_data``, ``ld_out_be``, ``ld_out_valid``
     - out
     - 512, 64, 1
     - clk_core
     - ``ld_in_*`` one cycle earlier
     - ``ld_in_*`` delayed by one clk_core cycle, in both modes and through either reset. No logic and no
       reset on this path.
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - pclk
     - ignored
     - APB controls (AMBA 3 APB)
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - ignored
     - Byte address. Bits 1:0 are ignored.
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     - ignored
     - Write data. Bits 31:6 are not used by any register.
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - 0
     - Read data, 0 outside the completing cycle of a read
   * - ``apb_pready``
     - out
     - 1
     - pclk
     - 0
     - Completes the access
   * - ``apb_pslverr``
     - out
     - 1
     - pclk
     - 0
     - Error response, valid in the completing cycle
   * - ``scan_en``
     - in
     - 1
     - both
     -
     - Scan shift enable and test enable of the clock gates. Must be 0 in functional use.
   * - ``scan_mode``
     - in
     - 1
     - both
     -
     - Test mode, passes the raw resets around their synchronizers. Must be 0 in functional use.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 40 each
     - both
     -
     - Scan chains. Chain 4k+j is chain j of tile k (k = 0 to 7, j = 0 to 3), chains 32 to 38 shift on
       clk_core in the top and chain 39 on pclk. ``scan_out`` is 0 in the RTL, since the chains are
       stitched in the layout.

Port timing
~~~~~~~~~~~

Budgets are the delays outside the block, counted from the mean clock arrival at the registers, in functional
mode. All inputs are driven by ``BUFx4_ASAP7_75t_L`` and all outputs drive 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Ports
     - Edge
     - Budget
   * - ``op_*``
     - west
     - 450 ps in, 450 ps out
   * - ``seed_*``, ``res_*``
     - east, beside the south row
     - 500 ps in, 500 ps out
   * - ``ld_in_*``, ``ld_out_*``
     - south in, north out
     - 550 ps at each edge
   * - ``apb_*``
     - east, beside the north row
     - 2.0 ns in, 2.0 ns out

The scan ports are static in functional mode. In mode ``shift`` the ports are timed against the 10 ns clocks by
the constraints of that mode.

Handshakes
----------

The operand, seed and result ports use valid and ready. A transfer happens on a rising edge of clk_core at which
valid and ready are both 1. A source that raises valid keeps valid and its data unchanged until the transfer. The
block relies on this at its inputs and keeps it at the result port. The ready outputs do not depend on the valid
inputs or the data. All outputs come from flops and change only on a rising edge of their clock, in reset as well.
Each port carries at most one transfer per cycle.

The APB port follows AMBA 3 APB. An access has a setup phase with ``apb_psel`` high and ``apb_penable`` low, and
access phases with both high until ``apb_pready`` is 1. ``apb_prdata`` and ``apb_pslverr`` are valid in the cycle
in which ``apb_pready`` is 1.

Tile ports
----------

``vred_tile`` has one parameter, ``SKID_DEPTH``, whose default is the chosen depth of 12. The top does not override
it. All ports are on clk_core. Cycle numbers count from a slot's value on ``ring_in_*`` in cycle t.

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 65

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk_core``
     - in
     - 1
     - Core clock
   * - ``rst_core_n``
     - in
     - 1
     - Synchronous reset from the top's synchronizer. It clears the valid bits and the skid buffer's pointers.
       Data registers have no reset.
   * - ``scan_en``
     - in
     - 1
     - Scan enable and test enable of the clock gates
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - The tile's four chains. ``scan_out`` is 0 in the RTL.
   * - ``ring_in_valid``, ``ring_in_tag``, ``ring_in_mode``, ``ring_in_kind``, ``ring_in_last``
     - in
     - 1, 7, 1, 2, 1
     - Slot control from the previous tile (tile 0: from tile 7). Kind (0 ordered, 1 tree beat, 2 combine,
       3 finishing) and last are carried for the scheduler.
   * - ``ring_in_value``, ``ring_in_null``, ``ring_in_flags``
     - in
     - 64, 1, 5
     - Ring value, its null bit and its flags. The hop register takes them in cycle t + 1.
   * - ``ring_out_*``
     - out
     - as ``ring_in_*``
     - The slot after both adders, straight from the registers of adder 1's last stage and the tag pipeline,
       valid in cycle t + 9. ``ring_out_flags`` holds the carried flags ORed with those of both adders.
   * - ``inject_ctl``
     - in
     - 1
     - 1: the slot entering adder 0 takes valid, tag, mode, kind and last from ``inject_*``. Tiles 1 to 7 tie it
       to 0. The scheduler holds it at 1 after reset.
   * - ``inject_load``
     - in
     - 1
     - With ``inject_ctl``: value, null and flags also come from ``inject_*``, else from the hop register
   * - ``inject_valid``, ``inject_tag``, ``inject_mode``, ``inject_kind``, ``inject_last``, ``inject_value``,
       ``inject_null``, ``inject_flags``
     - in
     - 1, 7, 1, 2, 1, 64, 1, 5
     - Injected slot, from registers loaded on the same edge as the hop register
   * - ``feed_valid``
     - in
     - 1
     - Push one entry into the skid buffer
   * - ``feed_lane0``, ``feed_lane1``
     - in
     - 64 each
     - Elements 2k and 2k+1 of the beat, or the scheduler's two values at tile 0
   * - ``feed_mask``
     - in
     - 2
     - 1: element present. 0: null.
   * - ``feed_check``
     - in
     - 7
     - Tag of the slot for which the entry is meant
   * - ``feed_credit``
     - out
     - 1
     - One registered pulse for each entry that adder 0 takes, one cycle after the take

A valid slot takes the head entry of the skid buffer in the cycle in which it enters adder 0 (t + 1). That entry
must exist and its check tag must equal the slot's tag.

Registers
---------

The registers are 32 bits wide at word addresses. ID and CTRL live on the pclk side. ERR, ERR_TAG and the counters
live on the clk_core side and are reached through a request and acknowledge handshake.

.. list-table::
   :header-rows: 1
   :widths: 9 11 8 14 58

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ID
     - RO
     - 1.1: 0x5652_0101

       1.0: 0x5652_0100
     - Identification ("VR", then the version: 0x01 0x01 for 1.1, 0x01 0x00 for 1.0)
   * - 0x004
     - CTRL
     - RW
     - 1.1: 0x0000_0000

       1.0: 0x0000_0001
     - Bit 0 ``ENABLE``: 1 lets the operand and seed ports accept. Bits 31:1 read 0, and writes to them are
       ignored. Every write is copied to the core. Reads return the APB-side value. In 1.1 the reset value is
       also copied to the core (see the configuration after each reset).
   * - 0x008
     - ERR
     - RW1C
     - 0
     - Bits 5:0, one sticky bit for each error code. Writing 1 clears a bit.
   * - 0x00C
     - ERR_TAG
     - RO
     - 0
     - Bits 6:0 the tag and bits 10:8 the code of the first misuse recorded while ERR was all zero. Bit 31 is
       1 while ERR is not zero. Reads 0 while ERR is zero.
   * - 0x010
     - BEATS
     - RO
     - 0
     - Beats transferred on the operand port, dropped ones included, wrapping at 32 bits
   * - 0x014
     - RESULTS
     - RO
     - 0
     - Results transferred on the result port, wrapping at 32 bits
   * - 0x018
     - PARKS
     - RO
     - 0
     - Writes of a captured sum into park SRAM A (parks and done-parks), wrapping at 32 bits
   * - other
     -
     -
     -
     - ``apb_pslverr`` = 1, read data 0, writes ignored

Writes to ID and to the read-only core registers are ignored without an error. The reset values of ID and CTRL apply
after ``rst_apb_n``, and those of the core registers after ``rst_core_n``.

A transfer is counted, and a misuse is set in ERR and ERR_TAG, by the third clk_core edge after its transfer. A
seed misuse waits while beat misuses are recorded in consecutive cycles. A read returns the core registers as they
stood on one clk_core edge between the start of its setup phase and its completion.

Access times
~~~~~~~~~~~~

The times count in pclk cycles from the start of the setup phase to the edge that completes the access, unless the
row says otherwise. The bounds include one extra cycle at each synchronizer for metastability.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Access
     - Bound
   * - ID, CTRL, unmapped address
     - 2 cycles (no wait state)
   * - Core register, core out of reset
     - 10 cycles (at most 8 wait states)
   * - Core register refused because the core is seen in reset
     - 2 cycles with ``apb_pslverr``
   * - Any access whose setup phase falls in the first three pclk cycles after ``rst_apb_n`` rises
     - The APB side is still in reset, and ``apb_pready`` stays low until it has left reset. This adds at
       most 3 wait states to the bounds above.
   * - CTRL write to the core's copy
     - 10 cycles (50 ns) from the edge that completes the write until the core holds the written value.
       ``op_ready`` and ``seed_ready`` follow one clk_core cycle later.
   * - Fresh copy after a core reset
     - ``op_ready`` and ``seed_ready`` can be 1 at most 30 ns after ``rst_core_n`` rises (4 clk_core cycles
       to the core's release and 5 pclk cycles), when the copy has ``ENABLE`` set. In 2.0 the same 30 ns
       hold (4.44 ns and 5 pclk cycles).
   * - Core's copy after an APB reset (1.1 only)
     - The CTRL bound, counted from the edge on which the APB side leaves reset: the core holds ``ENABLE`` = 0
       at most 13 pclk cycles after the first pclk edge that samples ``rst_apb_n`` high (3 to leave reset and
       the CTRL bound of 10), and ``op_ready`` and ``seed_ready`` are 0 from one clk_core cycle later until
       ``ENABLE`` is written 1. While ``rst_apb_n`` is low the core's copy keeps its value. A CTRL write that
       completed by edge E + 2 of the reset, on which ``apb_pready`` clears, may still reach the core's copy
       while ``rst_apb_n`` is low. After both resets the core's copy is 0 from the core's release, since the
       fresh copy carries the APB side's reset value.

Error codes
-----------

The code is the bit index in ERR and the value in ERR_TAG bits 10:8. The conditions and outcomes are in the misuse
section of the specification.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Code
     - Name
     - Recorded for
   * - 0
     - ``SEED_BUSY``
     - A seed for a busy tag
   * - 1
     - ``FIRST_BUSY``
     - A first beat for a tag whose reduction already has one
   * - 2
     - ``NO_FIRST``
     - A beat without ``op_first`` for a tag with no open reduction
   * - 3
     - ``AFTER_LAST``
     - A beat without ``op_first`` after the reduction's last beat
   * - 4
     - ``TREE_OPEN``
     - A tree first beat while another tree reduction is open
   * - 5
     - ``TREE_LONG``
     - A beat after the 4,096th of a tree reduction

Requests that meet
------------------

Where two requests meet on one address, entry or resource, the outcome is as follows. Where the table says that
the order is free, the testbench must accept either.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - Park of a tag and a later take of the same tag
     - A take decided one to three cycles after the park decision gets the parked sum and flags from the park
       bypass, and the SRAM is not read. A later take reads the SRAM after the write has landed. A tag cannot be
       parked and taken in the same cycle.
   * - Capture at the head and a seed, both for the park write port
     - The capture (park or done-park) is written first. The seed waits in the seed queue, and while more seeds
       wait than empty slots are on their way to the head, the next free slot is left empty so that it frees
       the port one lap later.
   * - Seed write and the first take of its reduction
     - The reduction is made ready in the cycle of the seed's write decision and is read one cycle after the
       write at the earliest, so the SRAM returns the seed.
   * - Seed and first beat of one tag in the same cycle
     - Both are accepted. The seed write makes the tag ready once, whether it lands in the cycle of the beat's
       link or later.
   * - Beat linked while its tag's last queued beat is taken
     - The queue's head is updated one cycle after the take, so the new beat becomes the head. No beat is lost.
   * - Beat linked in the cycle of its tag's slot decision or in the cycle before
     - The slot continues with that beat (or with the queue's head, if earlier beats wait), and the tag does
       not park.
   * - Beat linked in the cycle after its tag parked
     - The tag becomes ready once. Its take reads the parked sum through the park bypass.
   * - Tree slot and an ordered continuation, for one slot
     - The tree slot is taken. The ordered reduction parks and, if a beat waits for it, becomes ready again.
       A beat slot that is given to the ready list after its 64-cycle wait is not claimed by tree work, and an
       ordered occupant parks there too.
   * - Finishing add and a scheduled beat or combine, for one slot
     - The scheduled beat or combine is taken. Finishing adds use only slots whose scheduled work is missing.
   * - Tree first beat and a full leftover store
     - The beat is accepted and waits in the beat buffer until the store can take its need. The operand port
       stops only when the list of tree reductions waiting to start fills.
   * - Seed or first beat for a tag in the cycle after its result's transfer
     - Accepted as a new reduction.
   * - Seed or first beat for a tag in the same cycle as its result's transfer
     - Misuse: ``SEED_BUSY`` or ``FIRST_BUSY``, item dropped.
   * - Done-parked result and a ready reduction, for a free slot
     - The done result is drained first and the slot stays empty. Among several done results the order is
       free.
   * - Done-parked result and a finishing result, in one slot
     - The finishing result is sent. The done result waits for the next free slot.
   * - Write and read of one operand SRAM entry in one cycle
     - Does not occur. An entry is written at least three cycles after feeder 7's read, and each feeder
       reads it after its column's write. The SRAM model returns X for such a read.
   * - Write and read of one park SRAM word in one cycle
     - Does not occur. The read is replaced by the park bypass.
   * - Beat buffer entry freed and allocated in the same cycle
     - The freed entry can be allocated from the next cycle.
   * - Seed misuse and beat misuse in the same cycle
     - Both bits are set. The seed's misuse is recorded first in ERR_TAG.
   * - Write of 1 to an ERR bit and a misuse of the same code in one cycle
     - The bit stays set. ERR_TAG captures the misuse if ERR is zero after the write.
   * - Read of a counter while it counts
     - Returns the value before or after the event. The order is free.
   * - CTRL write while the core is in reset
     - The core takes the written value with its fresh copy after the release. A write that completes after
       ``rst_core_n`` rises and before the core leaves reset can miss the fresh copy. It then reaches the core
       within the CTRL bound.
   * - Two CTRL writes back to back
     - The core ends with the second value within the CTRL bound after the second write.
   * - ``ENABLE`` cleared with reductions in flight
     - ``op_ready`` and ``seed_ready`` fall. Beats and seeds already accepted are summed and their results are
       sent. A reduction whose remaining beats cannot enter stays busy.
   * - APB reset alone with reductions in flight
     - 1.1: as for a write of 0 to ``ENABLE``, within the bound above: ``op_ready`` and ``seed_ready`` fall,
       and beats and seeds already accepted are summed and their results sent. The ports open again when
       ``ENABLE`` is written 1, and the reductions go on.

       1.0: the core's copy and the ports are unchanged.
   * - APB access to ID or CTRL during a core reset
     - Served normally
   * - APB access to a core register during a core reset
     - An access whose setup phase starts at least 3 pclk cycles after ``rst_core_n`` falls, and no later than its
       rise, ends with ``apb_pslverr`` and read data 0, without wait states. In 2.0 every access whose setup
       phase starts between the fall and the rise ends with ``apb_pslverr`` and read data 0, without wait
       states if it starts at least 3 pclk cycles after the fall. A write has no effect. An access
       that starts closer to either edge ends with an error, with the value before the reset, or with the value
       after the reset. It does not hang.
   * - APB access in the first pclk cycle after a core reset
     - ID and CTRL are served normally. A core-register access returns data if its setup phase starts at least
       3 pclk cycles (2.0: 5 pclk cycles) after ``rst_core_n`` rises, otherwise it may end with ``apb_pslverr``.
   * - APB access during an APB reset
     - An access that has not completed by the edge on which ``apb_pready`` clears is abandoned. An ERR clear
       whose request had reached the core may still take effect. A CTRL write that completed by edge E + 2,
       on which ``apb_pready`` clears, may still reach the core's copy while ``rst_apb_n`` is low.
   * - APB access in the first pclk cycle after an APB reset
     - Served, with at most 3 added wait states (see the access times). In 1.1 a write of 1 to ``ENABLE``
       there leaves the ports open from the CTRL bound after it; before that, the copy of the reset value can
       close them for a few cycles.
   * - Beat, seed or result transferred after ``rst_core_n`` falls and before the handshake outputs clear
     - The transfer completes and its item is dropped with everything in flight. No transfer completes from the
       edge after the one on which the outputs clear.
   * - Beat or seed offered in the first cycle after a core reset
     - Waits while ``op_ready`` or ``seed_ready`` is 0, then is accepted normally. In 1.1, after an APB reset
       alone or with the core reset, it waits until ``ENABLE`` is written 1 and its copy has reached the core.
   * - Beat or seed offered in the first cycle after an APB reset alone
     - 1.1: may be accepted until the core's copy of the reset value lands, within the bound above; then it
       waits until ``ENABLE`` is written 1.

       1.0: accepted normally, since the core's copy is unchanged.

Configuration after each reset
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - State
     - After a core reset alone
     - After an APB reset alone
     - After both
   * - CTRL on the APB side
     - Unchanged
     - 1.1: 0x0000_0000

       1.0: 0x0000_0001
     - 1.1: 0x0000_0000

       1.0: 0x0000_0001
   * - Core's copy of ``ENABLE``
     - A fresh copy of the APB-side value, within the bound above. Until then ``op_ready`` and ``seed_ready``
       are 0.
     - 1.1: 0, within the CTRL bound after the APB side leaves reset, and then until ``ENABLE`` is written 1.

       1.0: unchanged. It can differ from the value that CTRL reads.
     - 1.1: 0 until ``ENABLE`` is written 1 and copied.

       1.0: 1, after the fresh copy
   * - ERR, ERR_TAG
     - 0
     - Unchanged
     - 0
   * - BEATS, RESULTS, PARKS
     - 0
     - Unchanged, still counting
     - 0
   * - Tags, reductions, results
     - All idle, all dropped
     - Unchanged
     - All idle, all dropped

Integration
-----------

Both levels are handed on as views of their routed layouts. ``make views`` writes them from each level's final
routed database into ``build/views/vred_tile/`` and ``build/views/vred/``, and ``make signoff`` writes them once
both levels are routed. Each folder holds the files below, named after the level, and a manifest
(``manifest.txt``) that gives the corner or mode, size and SHA-256 of each file and the commit that wrote them. The
commit is marked ``-dirty`` where the work tree had changes.

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - File
     - Corner or mode
     - Content
   * - ``vred.gds``, ``vred_tile.gds``
     - all
     - Routed layout. The top's holds the tile's layout in each of its eight tiles.
   * - ``vred.lef``, ``vred_tile.lef``
     - all
     - Abstract with pins, supply pins and obstructions
   * - ``<level>_slow.lib``, ``<level>_typ.lib``, ``<level>_fast.lib``
     - SS, TT, FF
     - Timing model of the block as one Liberty cell, in ps and fF
   * - ``vred.v``, ``vred_tile.v``
     - all
     - Routed netlist, without taps, fill and decap cells
   * - ``<level>_slow.spef``, ``<level>_typ.spef``, ``<level>_fast.spef``
     - SS, TT, FF
     - Parasitics of the routed wires
   * - ``<level>.func.sdc``, ``<level>.shift.sdc``
     - func, shift
     - Constraints of each mode after the clock tree, with propagated clocks

Abstracts
~~~~~~~~~

The tile's abstract is the one that the top is built with. Its signal pins lie on the north edge on M5 and on the
west and east edges on M4, its VDD and VSS pins are its M5 straps, and M1 to M5 are obstructed over the whole
outline. M6 and above carry nothing, so that the top can route over the tiles on M6 and M7.

The top's abstract is written from its routed database with M1 to M7 obstructed over the whole outline. Its signal
pins lie on the edges, on M4 at the west and east and on M5 and M7 at the north and south. M8 and M9 hold only the
straps of the top's grid, as shapes of the VDD and VSS pins, so that the chip's grid can land on them. The straps'
wires and vias are taken out of the obstructions for this, and M8 and M9 carry no obstruction. A chip route on M8 or
M9 must therefore keep its spacing to these pins as to any other shape of another net.

.. list-table::
   :header-rows: 1
   :widths: 16 20 32 32

   * - Level
     - Outline
     - Signal pins
     - Supply pins
   * - tile
     - 58.32 x 58.32 um
     - 398 (north 234, west 82, east 82)
     - 23 VDD and 24 VSS straps on M5
   * - top
     - 370.224 x 187.38 um
     - 2,524 (west 1,070, east 236, south 609, north 609)
     - 34 straps each on M8, 56 VDD and 57 VSS straps on M9

Each abstract is read back before it is put in place. The view fails if a signal pin has no shape on an edge of
the outline, a pin shape lies outside the outline, a layer that must be obstructed is not (M1 to M5 for the tile,
M1 to M7 for the top), a layer that must stay free holds an obstruction (M6 to M9 for the tile, M8 and M9 for the
top), or, at the top, M8 or M9 holds a signal pin or lacks a shape of VDD or of VSS.

Timing views
~~~~~~~~~~~~

Each timing view is written in a session with only its own corner's libraries loaded, because with several
corners loaded the fast view takes the slow corner's clock-to-output and hides hold misses at the next level. The
constraints are the functional ones as the layout reads them after the tree, with scan enable free and without the
input driver, which the model would otherwise count into every arc. The user of a view applies its own drivers.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Corner
     - Standard cells
     - Tile (top's views only)
     - SRAM (top's views only)
   * - slow
     - SS, LVT, RVT and SLVT
     - ``vred_tile_slow.lib``
     - typical view
   * - typ
     - TT, LVT, RVT and SLVT
     - ``vred_tile_typ.lib``
     - typical view
   * - fast
     - FF, LVT, RVT and SLVT
     - ``vred_tile_fast.lib``
     - typical view

The SRAM has only a typical view, so its own arcs are the same at every corner. Path exceptions given with ``-to``
or ``-through`` are left out of the models, among them the setup release on ``scan_out`` and the one-period bounds
on the reset ports, which the models time as ordinary paths.

Before the views are put in place, every clock-to-output arc from clk_core must be slower at each slower corner,
early and late, at 20 ps of clock slew and 5 fF of load. The arcs below are the late ones.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Output
     - slow
     - typ
     - fast
   * - ``res_valid`` (top)
     - 665.9 ps
     - 488.8 ps
     - 387.2 ps
   * - ``op_ready`` (top)
     - 741.7 ps
     - 530.9 ps
     - 410.6 ps
   * - ``ld_out_valid`` (top)
     - 753.4 ps
     - 553.9 ps
     - 438.6 ps
   * - ``ring_out_valid`` (tile)
     - 346.3 ps
     - 237.5 ps
     - 176.4 ps
   * - ``feed_credit`` (tile)
     - 351.5 ps
     - 240.4 ps
     - 177.9 ps

Parasitics
~~~~~~~~~~

The ASAP7 platform has one set of extraction rules, with a single model and no corners, and the layout flow
extracts each level once with it. The three SPEF files of a level are therefore the same extraction under each
corner's name.

Constraints
~~~~~~~~~~~

The constraints of each mode are read on the routed database with the slow and fast libraries loaded, as the
layout flow reads them after the tree, and with the routed parasitics. The port budgets count from the register
whose clock arrival lies nearest the mean of the tree, so the reference pin is chosen on the routed wires and can
differ from the one that the layout chose on its estimates. The top's functional constraints equal those of its
routed database in every other line. The written constraints keep the input driver, and the functional mode keeps
the layout's fanout limit and leaves scan enable free, as the layout does. Sign-off holds scan enable at 0 in that
mode.

Layout
~~~~~~

The top's GDS is the layout flow's GDS merged with the tile's. It is read with KLayout before it is put in place,
and the view fails unless the following holds:

- ``vred`` is its only top cell.
- Every cell holds layout, except the SRAM (``fakeregfile_128x64``), whose cell the kit ships empty.
- ``vred_tile`` is placed as often as the netlist instantiates it (8).
- ``vred_tile`` equals the tile's own GDS in its shapes on each layer, its instances of each cell and its outline
  (125,276 shapes on 10 layers and 157,061 instances of 173 cells in both).

The SRAM's cells are empty references in the merged GDS, so the GDS is not complete for masks until the SRAM's
layout is merged in. The tile's GDS is checked the same way, for its top cell and for cells without layout.
