Directed runs for the plan's second reading
===========================================

Four cases found by reading the plan (rows R17 to R20 of the review table and the note under it) were written as
directed runs and a monitor from the specification, and run on the committed RTL of e8f5ef2 before any change,
then on the RTL of 692bf96 and 8fd33c2. Verilator 5.046 unless noted; the four-state simulator gave the same results.

Before the changes
------------------

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - Result on e8f5ef2
   * - ``starve``
     - FAIL: ``ordered reduction on tag 0 had no result 2000 cycles after its beat was transferred, with the tree
       stream running`` (trees at 0.4999 beat per cycle)
   * - ``reset_edge``
     - FAIL: ``MONITOR res_valid changed to 0 away from a rising clk_core edge``, and the same for ``apb_pready``
       in the APB part. The monitor also failed ``reset_core``.
   * - ``tree_over``
     - PASS: tag 5 returned the sum of its first 4,096 beats and its seed, and the tree on tag 6 returned. On a
       copy of the intake that closes a tree only on ``op_last`` it fails (no result on tag 6, ERR 0x34).
   * - ``park_seed``
     - FAIL: ``seed_ready was low for 581 cycles while every slot parked, over the bound of 79``

The first version of ``tree_over`` waited 3,000 cycles for the 4,097-beat tree and failed wrongly: its level-12
combine slot comes once every 8,192 slots, so such a tree returns about 12,300 cycles after its last beat. The
run now waits up to 18,384 cycles.

After the changes
-----------------

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Run
     - Figure
     - Bound in the plan
   * - ``starve``
     - ``res_valid`` 146 cycles after the ordered beat, trees at 0.4993 beat per cycle over 2,141 cycles
     - 146 cycles (waiting limit)
   * - ``reset_edge``
     - 5 or 6 transfers in each core reset before the outputs clear, none after; no handshake output changes
       away from its clock's rising edge in any run
     - transfers on the first three edges only
   * - ``tree_over``
     - unchanged
     -
   * - ``park_seed``
     - ``seed_ready`` low at most 79 cycles (151 before the added seeds), parks at 1.000 per cycle
     - 79 cycles with every slot parking, 151 in general

``starve`` and ``park_seed`` land exactly on their bounds, so a one-cycle change of the scheduler fails them until
the plan follows. The 151-cycle general bound of the seed port comes from reasoning; its worst case (72 tree
claims parking ordered reductions in a row) was not built as a test.

Sign-off takes at most twelve testbench runs, so the four new runs are chained into three existing ones and one
new (``+test=tree_long,tree_over``, ``+test=reset_core,reset_edge``, ``+test=park_seed,starve``). The chained list
passed ``signoff --only bench`` (16 of 16 items). Chained the other way round, ``starve,park_seed`` failed
``park_seed``'s own precondition (``only 0.487 parks per cycle, so the write port was not full``), since the tree
traffic before it leaves the ring part filled.

Gate-level simulation
---------------------

The tile's whole sign-off run of 06:38 failed every gate-level run at its first clock edge::

    [1000] %Error: vred_sched_tree.sv:958: Assertion failed in vred_tb.dut.u_sched.u_tree: level pair of two trees

With the reset's assertion synchronized, the reset reaches the logic three edges after its port falls, and the
simulation starts every register at random or at one, so the scheduler's own checks read that arbitrary state.
The testbench now turns the design's assertions off until the power-up reset is released ($assertoff and
$asserton on the design instance), as it would for any design whose reset is synchronous.
