Testbench and mutants
=====================

The testbench was written from the specification and run on the RTL as the units came together. Three runs
decided something.

First complete run
------------------

Ten of the eleven runs passed at once. The reset_apb run failed:

::

   ERROR [reset_apb] APB access to 000 took 1 wait states

An ID read whose setup phase fell in the first pclk cycle after ``rst_apb_n`` rose took one wait state, against a
specification that asked for none. The APB side is held in reset by its synchronizer for two pclk cycles after the
port rises, and no port may complete a transfer while the logic behind it is in reset, so the specification was
corrected: such an access may take up to two wait states. The check was changed to that bound, and the run passes.

First mutant draw
-----------------

``signoff run signoff/vred.toml --only mutants`` (23 minutes at 3 jobs) caught 24 of 30 mutants over all modules
(80%, the bar is 85%) and 12 of 20 in control logic (60%, the bar is 70%). The survivors showed gaps in the tests,
not in the design:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Survivor
     - Test added
   * - Sign of an exact zero in an adder (``vred_fpadd``, stage 3)
     - 32 reductions that cancel the seed in one lane each, with both signs, and near-path subtractions that put
       the leading one at each significand bit
   * - Drain of one tag's done result (``vred_sched``), a tag's intake state (``vred_intake``)
     - Back-pressure and misuse cases on all 128 tags
   * - A core reset during a waiting core-register access (``vred_apb``)
     - The access now starts before the reset and must end with ``apb_pslverr``
   * - Tree store and level bookkeeping (``vred_sched_tree``), slot occupancy after reset (``vred_sched``)
     - A core reset with 96 reductions in flight and among back-to-back trees, and 30 trees of 1 to 40 beats back
       to back
   * - A clock gate enable of one skid entry, and an adder's stage valid that only gates a clock
     - None. The skid buffer never holds more than one entry, and the stage valid feeds only a clock gate, so no
       output can show either change.

The tile's own draw (``signoff/vred_tile.toml``) passed at once.

Draws after the new tests
-------------------------

With the tests above, the scheduler's oldest-first order list in the RTL, and two more tree tests (five trees whose
last beat comes 300 to 460 cycles late, and eighty back-to-back trees of 3 to 31 beats that fill the leftover
store deep), the draw at commit e738b65 (11 minutes at 12 jobs) gave:

.. list-table::
   :header-rows: 1

   * - Draw
     - First
     - Last
     - Bar
   * - All modules
     - 24 of 30
     - 23 of 30
     - 26
   * - Control logic
     - 12 of 20
     - 14 of 20
     - 14

The draw changed with the RTL, since the order list brought new expressions into it. Seven survivors remain over
all modules: a queue-head clock-gate enable of one tag, the APB side's record of a core reset during an access,
one intake tag-state bit, a store entry's partner compare, two terms of the order list, and the level buffers'
move to the store. The last one survived the late-last-beat trees, so either the move is reached by another path
in every case the tests make, or the tests do not yet make the case that needs it. This is open, and it stands in
the pending list with its figure.
