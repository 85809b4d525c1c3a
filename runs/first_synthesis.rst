First synthesis and the skid depth
==================================

Both levels were synthesized at full size at the slow corner (SS, 0.63 V, 100 C) for a 1.25 ns clock with
30 ps of setup uncertainty, with LVT, RVT and SLVT cells mixed and every register kept. The tiles enter the top
as black boxes and the SRAMs as macros.

Tile
----

The tile was synthesized once for each accepted skid depth, with the same settings each time.

.. list-table::
   :header-rows: 1

   * - ``SKID_DEPTH``
     - 6
     - 8
     - 10
     - 12
   * - Cells
     - 8,583
     - 8,983
     - 9,024
     - 9,351

Every depth lands far below the planned 16,500 to 20,000 cells, because each adder takes about 3,100 cells
against the planned 6,000. The rule of the specification (nearest to 20,000 cells within 6 to 12) picks a depth
of 12. The tile's flat synthesis at depth 12, with the flow's own settings, gives these counts per unit:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
   * - ``u_add0`` (``vred_fpadd``)
     - 3,292
     - 546
   * - ``u_add1`` (``vred_fpadd``)
     - 3,292
     - 545
   * - Hop register, skid buffer (12 entries), delay line, tag pipeline, operand select
     - 3,648
     - 2,031
   * - ``vred_tile``, flat
     - 10,230
     - 3,122

A skid entry costs about 165 cells. SLVT cells are 1.6% of the tile.

Top
---

The first synthesis of the top ran with the scheduler in ordered mode only (its tree engine was not yet written).
It gave 56,448 cells flat:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
   * - ``vred_sched`` with its ready list
     - 27,933
     - 6,458
   * - ``vred_feed`` (8)
     - 17,857
     - 5,359
   * - ``vred_intake``
     - 7,995
     - 3,111
   * - ``vred_result``
     - 2,529
     - 703
   * - ``vred_ldpass``
     - 1,154
     - 577
   * - ``vred_seed``
     - 1,019
     - 292
   * - ``vred_apb``
     - 846
     - 224

With the tree engine in place the top's own logic grew to 105,798 cells and 28,175 registers. The tree engine
alone, with its leftover store and twelve level buffers, was about 45,000 cells, most of them hold multiplexers in
front of flops that load one entry at a time, since the kit has no flop with an enable. A clock gate for each
stored entry of the scheduler removed those multiplexers, and the oldest-first finishing order added about 6,700
cells back:

.. list-table::
   :header-rows: 1

   * - Scheduler
     - ``vred_sched`` cells
     - Top's own cells
   * - ordered mode only
     - 27,933
     - 56,448
   * - with the tree engine, store of 56
     - 78,400
     - 105,798
   * - store of 50, clock-gated storage
     - 50,923
     - not synthesized at the top
   * - oldest-first finishing order
     - 57,642
     - 88,012

The top's own logic stays about three times the architecture plan's 27,000 to 32,000 cells and beyond the
specification's bound of 42,000 cells (1.5 times the planned 28,000), so the top's size stands as an open item.
The whole block comes to 8 x 10,182 + 88,012 = 169,468 cells after synthesis.
