SRAM power on the testbench's workloads
=======================================

``make sram-power`` at 30af3d6 ran the testbench's ``workload`` and ``tree_long`` runs in the simulator's
four-state mode on the RTL (without its assertions, 3 threads), with the SRAM trace of the bench's bound module
armed by ``+sram_trace``. Both runs took 8 s together. The trace holds, for every rising edge of clk_core, the
bench's cycle number, its count of beat transfers and the ``ren_in`` and ``wen_in`` pins of the 18 macros
(``u_macro`` inside each ``vred_sram_128x64``). An access counts when its enable is 1 at the edge, and an unknown
enable counts as none. flow/sram_power.py counts the cycles after the first of each window up to its last, checks
that the beats transferred there are the bench's own count, and turns the counts into power. Every power figure
below rests on the SRAM's typical-only Liberty view and is an estimate.

The windows are the bench's own, as its log gives them::

    ordered window: cycles 439 to 2710, 2271 beats, at least 96 reductions in flight
    FIGURE ordered_beats_per_cycle 1.0000
    tree of 4096 beats: 3584 beats in 7168 cycles (0.5000)
    tree of 4097 beats: 3584 beats in 7168 cycles (0.5000)
    FIGURE tree_beats_per_cycle 0.5000

The ordered window is the same as in sign-off's two-state run of the same test. The tree windows run from the
512th beat of each long reduction to its 4,096th, found from the transfer count in the trace and checked against
the bench's span. ``tree_long`` was run alone. The project's list chains it ahead of ``tree_over`` and
``tree_deep``, which does not move its windows.

Counts
------

.. list-table::
   :header-rows: 1
   :widths: 24 12 10 10 10 10 12 12

   * - Window
     - Cycles
     - A reads
     - A writes
     - B reads
     - B writes
     - Reads, each operand SRAM
     - Writes, each operand SRAM
   * - ``workload``, cycles 439 to 2710
     - 2,271
     - 930
     - 927
     - 647
     - 640
     - 2,252
     - 2,271
   * - ``tree_long``, 4,096 beats, cycles 2919 to 10087
     - 7,168
     - 0
     - 0
     - 0
     - 0
     - 3,584
     - 3,584
   * - ``tree_long``, 4,097 beats, cycles 21527 to 28695
     - 7,168
     - 0
     - 0
     - 0
     - 0
     - 3,584
     - 3,584

The 16 operand SRAMs take the same counts in each window, because each beat is written to all of them and each
feeder reads both lanes of its tile on one enable. Over the whole ``workload`` run the trace gives enable duties of
0.266 and 0.268 (read and write) for park SRAM A, 0.168 and 0.170 for B and 0.723 for each operand SRAM. Sign-off's
gate-level activity of the same test on the routed netlist (run E) gives 0.260 and 0.263, 0.165 and 0.167, and
0.720. Its run lasted 6,610 cycles against 6,483 here. The two runs share the ordered window, and the difference
most likely comes from the simulators' random streams in the mixed part.

Liberty figures
---------------

From fakeregfile_128x64 in the platform's NLDM folder, whose only view is typical (tt, 0.7 V, 25 C). Energy is in
pJ (1 pF and 1 V).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - ``rclk``, ``wclk``
     - rise_power and fall_power 1.345 pJ each, at 9 and at 227 ps input slew, with no ``when`` condition
   * - ``ren_in``, ``wen_in``, address, data and mask pins
     - 0.013 pJ a transition
   * - ``rdata_out``
     - no power table, so the output load does not enter
   * - cell_leakage_power
     - 128.9 uW

The script reads the clock tables at 36 ps, about the clock slew that sign-off reported at the slow corner (35.7
ps), although both points of each table hold the same value. A read is one cycle of ``rclk`` (rise and fall, 2.69
pJ) and a write one cycle of ``wclk`` (2.69 pJ). With f = 800 MHz from the clock's 1.25 ns period, one operand SRAM
in the ordered window gives::

    0.8 GHz x (2252 / 2271 + 2271 / 2271) x 2.69 pJ + 0.1289 mW = 4.286 + 0.129 = 4.415 mW

The script prints::

    power in mW, estimate from the typical Liberty view (budget 4 mW per SRAM)
    run        window          park A  park B  16 lanes  per lane  18 SRAMs  largest / budget
    workload   ordered          1.889   1.348    70.638     4.415    73.875              1.10
    tree_long  tree of 4096     0.129   0.129    36.494     2.281    36.752              0.57
    tree_long  tree of 4097     0.129   0.129    36.494     2.281    36.752              0.57
    any        every edge       4.433   4.433    70.926     4.433    79.792              1.11

The last row charges both clock pins at every edge, as a power tool does with this view: 2 x 2.69 pJ x 0.8 GHz +
0.129 mW = 4.433 mW.

Sign-off's power check
----------------------

The report of run E (da60af8, build/signoff/vred.final) holds this item and these notes for the check::

    total: 228.2 mW on the run test=workload, mode func, corner TT
    each vred_tile counts with the 4.552 mW of its own run
    the power of fakeregfile_128x64 is only what Liberty and power.macro_mw state, if anything, so power and IR
    drop are estimates

Its instance table puts 4.44 to 4.47 mW on each SRAM (4.3065 to 4.3082 mW internal, of which 4.3038 mW is the clock
pins at their simulated rate, up to 38 uW switching and 128.9 uW leakage). Its macro figure is 188.6 mW, which is
those 80.2 mW with 72.0 mW added for the 4 mW of ``macro_mw`` on each of the 18 SRAMs and 36.4 mW for the eight
tiles. The check adds that setting to the Liberty power, as its documentation states, so each SRAM stands at 8.45 mW
in the total and in the drop analysis, whose instance powers read the same (8.44 to 8.47 mW). The total thus splits
as follows.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Part
     - Power
   * - 18 SRAMs, Liberty view at every edge
     - 80.2 mW
   * - 18 SRAMs, 4 mW added to each
     - 72.0 mW
   * - 8 tiles at 4.552 mW
     - 36.4 mW
   * - The top's own cells
     - 39.6 mW
   * - Total
     - 228.2 mW

The workload is the whole ``workload`` run (8,264 ns with start-up, the ordered window and the mixed ordered and
tree part) on the routed netlist at gate level, with clk_core at 1.25 ns. The folder build/signoff/vred holds an
earlier whole run of the top, started before da60af8, which has no report and whose logs give 229 mW and a VDD drop
of 1.61%. The figures above are those of run E, whose report names the inputs of da60af8 (its constraints among
them).

Not measured
------------

- The SRAM's slow and fast behaviour. Its view is typical only, and the energies are those of a generated model.
- The energy of the address, data and enable pins (0.013 pJ a transition). At the pin activity of sign-off's run
  it would add about 0.25 mW to each operand SRAM and 0.38 mW to park SRAM A if each transition were charged.
  Sign-off's check charged about 3 to 4 uW for them.
- Access-based figures on the gate-level netlist. The counts come from the RTL, and sign-off's activity agrees with
  them only through the whole-run duties above.
- The mixed part of ``workload`` and the other tests, whose windows the bench does not measure.
