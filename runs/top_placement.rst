Top placement
=============

The top was synthesized with the tiles as black boxes and placed with the tile's abstract and slow timing view
(``make place-top``, 4 threads), at the slow corner with 5% OCV, 30 ps of setup uncertainty and ideal clocks.

Intake register and reset gates
-------------------------------

The first placement missed by 199 ps:

::

   op_data[595] -> u_intake.s1_data[595]   1.38 ns   slack -199.3 ps

The placer had drawn the 1,024 flops of the intake register east toward the write pipeline of the far columns
(median x of 216 um), so every operand input crossed half the die. The slice script now places each of those
flops at the west edge in the row of its ``op_data`` pin. The next miss was the reset gate of ``op_ready``
(-7.1 ps against its 1,250 ps bound from ``rst_core_n``): the AND gate sat with its flop 298 um from the pin. The
four reset gates (``op_ready``, ``seed_ready``, ``res_valid``, ``apb_pready``) and their flops now stand beside
their pins.

.. list-table::
   :header-rows: 1

   * - Placement
     - WNS
     - TNS
     - Worst path
   * - before both fixes
     - -199.3 ps
     - -455.8 ps
     - ``op_data`` to ``s1_data``
   * - both fixes, scheduler before clock gating
     - -30.2 ps
     - -712 ps
     - inside the tree engine
   * - both fixes, store of 50 entries
     - -6.4 ps
     - -75 ps
     - ``u_intake`` to ``u_sched``
   * - clock-gated scheduler
     - +72.1 ps
     - 0
     -

Clock gates in the scheduler
----------------------------

Before its storage was clock-gated the scheduler held 75,600 cells, most of them hold multiplexers in front of
flops that load one entry at a time, and the top's outline reached 377.6 x 190.6 um. With a clock gate for each
stored entry the scheduler fell to 51,400 cells, the top to 88,012 cells, and the outline to 370.2 x 187.4 um.

Open
----

Global routing after placement overflows (1,511, tightest 105%), mostly on M6 where the intake bus crosses the
band. A clock tree built on one trial placement had 220 ps of skew, because the SRAM and tile clock pins hang on
the register tree, and hold repair added 18,324 buffers. The top's netlist has not been proved equivalent to its
RTL (a trial proof ran out of its 1,500 s budget).
