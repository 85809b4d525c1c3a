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

Closing the sign-off draw
-------------------------

``signoff run signoff/vred.toml --only mutants -j 6`` and the same with ``signoff/vred_tile.toml``, each with its
own ``--out`` under ``build/signoff``, were first run at aa8e3e1 with the bench as it stood. They left the same
survivors as the earlier whole runs: 6, 17, 100, 108 and 109 at the top (28 of 30, 17 of 20) and 7, 11, 22, 92
and 93 at the tile (27 of 30, 18 of 20). At this commit sign-off names mutant 108 as bit 2 of ``level_valid[l]``,
since the control bits of the level buffers moved to packed dimensions, and its mutated netlist shows level 1,
entry 2. Each survivor was then traced in the mutated netlist and answered in one of three ways.

Two of them were real gaps in the bench. Mutant 7 of the tile inverts the count bit of lead-indicator bit 15 in
the leading-zero count of adder 1. Sign-off names it ``count1[19]`` because it numbers the unpacked array from the
other end. The near-path cases of ``special`` put the leading one at bit b in lane b mod 16, so adder 1 of tile 0
(lane 1) never met it at bit 14. ``near_lanes`` forms every near-path difference in every lane. Mutant 6 of the top
drops the APB side's record that the core went into reset while a core-register access was pending. It shows
only when the core leaves reset again before it answers, which a read set up just after the fall of a short reset
does. ``reset_glimpse`` sweeps such reads across resets of 4, 6 and 8 cycles and demands ``apb_pslverr``, as the
plan does in section Core reset alone.

Both tests were run on sign-off's own mutant benches, rebuilt from ``bench0/build.log.cmd`` of each mutants folder
with ``--Mdir`` pointed at ``build/mutant_bench`` and run with ``+signoff_mutant=N``:

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Mutant
     - Run
     - Result
   * - tile 7
     - ``special,near_lanes``
     - ``ERROR [special,near_lanes] tag 36 (job 399, 1 beats, ordered): result 0000000000000000 flags 00000,
       expected 3d90000000000000 flags 00000`` (1 + 2^-38 minus 1.0 in lane 1)
   * - top 6
     - ``reset_core,reset_edge,reset_glimpse``
     - ``ERROR [reset_core,reset_edge,reset_glimpse] reset_glimpse: read 4.45 ns into a core reset of 4 cycles
       gave 00000000 pslverr 0``
   * - none
     - both
     - BENCH PASS at both levels, with 66 reads set up inside a reset

The two guards of the new tasks were each seen to fail once in a scratch copy of the bench: a word table of 20,000
entries stops ``near_lanes`` with "bench-built records exceed the bench's tables", and a window that no read can
meet stops ``reset_glimpse`` with "no read was set up inside a core reset".

The other eight change no result that the bench can see. For each of them a patch under ``tests/mutants`` makes the
same change in a copy of the RTL, and ``make mutant-proofs THREADS=4`` synthesizes the copy and checks it against
the RTL with the project's equivalence recipe, with ``scan_en`` held at 0 and the core reset named. Registers
without a reset may take any value after it. The proof of mutant 100 also lets an unknown bit of the RTL take any
value and runs for 1,200 s in place of 600 s. The job keys are in tools/. Patch ``tile_22`` also stands for mutant
109 of the top, which is the same change in tile 2. The ``defined_`` proofs take the tile with its ring data forced
to 0 while ``ring_out_valid`` is low (``tests/mutants/tile_defined.sv``), where the interface leaves them
undefined.

.. list-table::
   :header-rows: 1
   :widths: 12 10 46 32

   * - Proof
     - Verdict
     - Finding
     - Mutants
   * - ``tile_22``
     - not equal
     - ``ring_out_flags`` differs in a cycle where ``ring_out_valid`` is 0 in both designs, after a second
       core reset in the trace
     - tile 22, top 109
   * - ``tile_93``
     - not equal
     - ``ring_out_flags`` differs after a second core reset, in a cycle where ``ring_out_valid`` is 0 in both
       designs
     - tile 93
   * - ``tile_11``
     - not equal
     - ``ring_out_value`` differs on a valid result, after the free feed inputs push entries far ahead of their
       slots
     - tile 11
   * - ``tile_92``
     - not equal
     - ``ring_out_value`` differs on a valid result, after feed pushes ahead of their slots
     - tile 92
   * - ``defined_22``
     - undecided
     - no relation between the registers found in 600 s, and no difference either
     - tile 22, top 109
   * - ``defined_93``
     - undecided
     - no relation between the registers found in 600 s, and no difference either
     - tile 93
   * - ``top_100``
     - undecided
     - no relation found in 1,200 s. Paired registers were seen to differ, but no port showed it
     - top 100

The findings come from the checker's difference traces, read at their last frame, and its verdict lines are kept
in tools/. The target ran for 31 minutes and ends with exit 1, since it lists every proof that does not pass. An
undecided proof is no proof, so none of these closes a survivor.

The first four show that each mutant does change a port of the tile. For 22, 93 and 109 the change found is ring
data in a cycle where the interface leaves it undefined, and the restricted proofs found no change under a high
valid bit within their budget. The next tile takes its hop data into its adders and delay line only under the
slot's valid bit, and the scheduler does the same with the head of the ring, so such data should never reach a
port of the top. For 11 and 92 the change needs two or more entries in a skid buffer, and the feeders time each
push to its slot, so that no skid buffer holds more than one entry in any run of the bench (probe below). Mutants
17 and 108 of the top need a state of the leftover store and the level buffers that tree scheduling never makes.
Store entry 22 would have to hold a non-first leftover of a tree below the level that the tree's accumulator takes
next, which it has already taken, and a level-1 entry would have to be marked to move, which needs every beat sum
of a tree to arrive before its last beat is linked. Mutant 100 writes ``order_tag`` of place 41 during the core
reset, and that place stays invalid until a tag is written into it again. All of this is reasoning, and these
eight stay open.

A probe (``tests/mutants/probe.patch``) adds assertions for the cases that 11, 92, 17 and 108 need to a copy of the
RTL: no skid buffer holds more than one entry, no level-1 entry is marked to move, and no store entry of the
inserting tree sits one level bit below the level that the insert looks for. ``make mutant-probe`` runs all
twelve runs of the bench on that copy in the simulator with assertions on, and all pass (31 s). Each assertion
fired in a copy whose bound was made wrong (skid count below 1, the level-11 move flag, any partner match), and
``make mutant-probe PROBE_PATCH=...`` with that copy fails every run. This is evidence, not proof.

Outcome of every survivor
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 8 10 40 34

   * - Number
     - Level
     - Draw
     - Change
     - Outcome
   * - 6
     - top
     - all
     - ``core_down_seen`` never set (``vred_apb``)
     - Closed by ``reset_glimpse``
   * - 17
     - top
     - all
     - Level bit 1 of store entry 22 stuck at 1 in the partner compare
     - Open. Unreachable by the reasoning and the probe above, with no proof
   * - 100
     - top
     - control
     - ``order_tag`` of place 41 written during the core reset
     - Open. ``top_100`` undecided at the scheduler's tree
   * - 108
     - top
     - control
     - Level 1, entry 2 taken as valid in the mover search
     - Open. Unreachable by the reasoning and the probe above, with no proof
   * - 109
     - top
     - control
     - ``u_tile2.u_add1.valid1`` stuck at 1
     - Open. ``defined_22`` undecided, ``tile_22`` not equal at the tile
   * - 7
     - tile
     - all
     - Leading-zero count bit of lead-indicator bit 15 inverted in adder 1
     - Closed by ``near_lanes``
   * - 11
     - tile
     - all
     - Skid entry 5 written whenever the write pointer is 5
     - Open. Not equal at the tile, and the top never fills the buffer (probe)
   * - 22
     - tile
     - all
     - ``u_add1.valid1`` stuck at 1
     - Open. ``defined_22`` undecided, ``tile_22`` not equal at the tile
   * - 92
     - tile
     - control
     - Skid entry 9 written on every push
     - Open. Not equal at the tile, and the top never holds two entries (probe)
   * - 93
     - tile
     - control
     - ``u_add0.out_valid`` set to 1 by the reset
     - Open. ``defined_93`` undecided, ``tile_93`` not equal at the tile

Final runs
~~~~~~~~~~

Each run below had its own ``--out`` folder under ``build/signoff`` and ran on the bench and RTL of a5a06e8 (the
runs finished at 61c1277 and d0c4821, which change only the equivalence recipe and the proofs).

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Command (``signoff run ... -j 6``)
     - Before
     - After
   * - ``signoff/vred.toml --only mutants``
     - 28 of 30, 17 of 20
     - 29 of 30, 17 of 20 (518 s)
   * - ``signoff/vred_tile.toml --only mutants``
     - 27 of 30, 18 of 20
     - 28 of 30, 18 of 20 (118 s)
   * - ``signoff/vred.toml --only bench``
     - 12 runs pass
     - 12 runs pass, bench_cycles 6,611
   * - ``signoff/vred_tile.toml --only bench``
     - 12 runs pass
     - 12 runs pass
   * - ``signoff/vred.toml --only coverage``
     - 99.4% of lines, 99.7% of branches
     - 99.4% (1,399 of 1,408), 99.7% (589 of 591)
   * - ``signoff/vred_tile.toml --only coverage``
     - 100%, 100%
     - 100% (210 of 210), 100% (101 of 101)

The figures before are the mutant runs at aa8e3e1 above and the top's run E at da60af8 for the bench and coverage.
The draw did not change with the bench, so the new survivors are the old ones less 6 and 7. The twelve runs take
12.9 s of simulation together at the top and 12.7 s at the tile. ``special,near_lanes`` takes 0.31 s and
``reset_core,reset_edge,reset_glimpse`` 1.11 s, and the longest run is still ``tree_long,tree_over,tree_deep`` at
4.4 s. The gate-level runs (``--only gatesim``) and the rest of sign-off were not run, since no netlist changed.
