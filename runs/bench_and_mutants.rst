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

Tests for the survivors
-----------------------

With the survivors of the draw above read one by one, each was traced to the index or case it needs, and a test
was added where a legal sequence reaches it. Every new case was run against the mutant it was written for (in a
rebuild of sign-off's mutant bench, with that mutant switched on) and failed, and passes without it.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Run
     - Case
     - Survivor it catches
   * - ``scan_run`` (after ``apb``)
     - Capture mode (``scan_mode`` 1, ``scan_en`` 0): register accesses, ``ENABLE`` off and on, traffic, both
       resets pulsed
     - The APB reset synchronizer's scan bypass (CTRL read back 1, expected 0)
   * - ``misuse``, added case
     - A 4,096-beat tree on tag 69 without ``op_last``, whose ``op_last`` beat follows its result
     - Tag 69's state after release (ERR 0, expected ``NO_FIRST``); a 2-beat sweep would not have reached it,
       since the mutant sits on the release write
   * - ``tree_store`` (after ``tree_short``)
     - Seeds held back until all 50 store entries are taken, the seed at finishing-order place 19 released first
     - Order-list removal (a hang), the ready search (a second result for one tag), a store entry's clear (a
       hang) and the pairing of first leftovers (a wrong sum)
   * - ``tree_deep`` (after ``tree_long``, ``tree_over``)
     - A core reset, then a 4,096-beat tree and a 1,025-beat tree whose last beat comes 7,000 cycles late
     - The level move (the 1,025-beat tree never returns)
   * - ``done_drain`` (after ``backpressure``)
     - The result FIFO filled from odd tags, then tag 122 parked as done, alone in the even half
     - The drain search's even half (no result for tag 122)

``signoff run signoff/vred.toml --only mutants`` then caught 28 of 30 over all modules (bar 26) and 17 of 20 in
control logic (bar 14), and ``--only gatesim`` passed 24 of 24 (0aec248). All bench runs together take 14.2 s on the
RTL. The pending row for the draw was dropped.

Five survivors are left, each traced: the APB side's record of a core reset during an access (the interface
specification allows the old or the new value for such an access, so no test may demand the error), a partner
compare of store entry 22 that can only add a match below the accumulator's level (leftovers are taken lowest level
first, and a probe found no such entry in 750 inserts), the level-1 move flag (it needs every beat sum of a tree
to arrive before its last beat is linked, which cannot happen), ``order_tag`` written during reset (its valid bit is
cleared then and the tag is written again before it is set) and an adder stage valid that feeds only clock gates.
These rest on reasoning and the probe, not on a proof.

``tree_store`` sends seeds after the first beats, which the block accepts (plan, section Tags); it is the only way
found to take every store entry, since legal traffic with seeds in time keeps at most 26.
