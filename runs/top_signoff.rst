Whole sign-off of the top
=========================

``signoff run signoff/vred.toml -j 4 --record`` on the routed top of 9c7540c (layout inputs unchanged to fafeefb,
whose testbench it read), started at 07:08 UTC. The tile entered as its abstract, its timing views of each corner
and its GDS.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - Setup slack, func and shift
     - +103.4 ps (SS), +290.0 ps (TT), +389.6 ps (FF); shift +5,465 ps (SS)
   * - Hold slack, func and shift
     - +27.5 ps (SS), +15.6 ps (TT), +8.9 ps (FF)
   * - Cells of the top's own (buffers and ties aside)
     - 88,268 against at most 42,000 (open)
   * - Static IR drop
     - VDD 2.02% (14.1 mV at ``u_lane_ram9``) against 2% (failed); VSS within the limit
   * - Coverage of lines and branches
     - 99.2% and 99.5% (``--only coverage`` on a clean clone of f1141ac, same RTL)
   * - Mutants caught, all and control
     - 23 of 30 and 14 of 20 (``--only mutants`` with the testbench of adc04b5; 13 of 20 on a clean clone of
       f1141ac, same RTL and draw)

Checks
------

Passed: lock, placement, structure, design, grid, crossings (reset entries for both ports, the APB handshakes
and their held data), equiv (scan_en and scan_mode at 0, scan outputs not compared), lvs (metal and vias traced
to the cells' and blocks' pins; the kit has no LVS deck), electrical, parasitics, slack (36 of 36 items), corners,
coverage, macros, bench, power (each tile at the 4.558 mW of its own run, each SRAM at 4 mW), routing.
The whole run was stopped at 09:12 UTC after two hours, when its DRC had checked 63 of 145 windows and its
mutant draw 11 of 50 mutants; at that pace both would have run past the end of the working session. DRC, rtl,
clocks, sdc, constrained and exceptions were then started on their own (``--only``, 10 jobs); that run was
stopped at 09:55 with 79 DRC windows done and none of the other checks reported. The mutant figures above come
from a run of that check alone. On the layout before this one (same constraints, sign-off's layout
checks at 06:21), clocks (16 of 16), sdc (21 of 21), constrained (19 of 19) and exceptions (3 of 3) passed; the
rtl check was not run at the top. The run wrote no record, so runs/signoff.csv has
no rows for the top.

Open: size (pending), ir (VDD 0.02 points over the top's share, pending) and drc, which had not
finished when these records were written. In the first 46 of its 145 windows, the deck's markers fell in the
rules that the tile's clean run also shows (V4.M5.AUX.2, V2.M3.AUX.2, LIG.S.4-5, M4.S.5 and others) and in some
that it does not: V5.M6.AUX.2 (19,070), V7.M8.AUX.2 (2,231), M5.S.5 (1,346), M4.W.5 (66), M5.W.5 (20), M4.S.2 (12),
M3.A.1 (7) and M3.W.1 (5). Which of these sign-off judges was not read, since the check had not ended.

Gate-level simulation
---------------------

Every gate-level run of the synthesized top failed at the first clock edge from a random (seeds 1 and 3) or
all-ones start, and passed from seed 2::

    fail synth/test=special: fails from seed1, seed3, ones: BENCH FAIL, after: 1000 ERROR [special] result for
    idle tag 104: data 67810c7e5754becb flags 10110

With the synchronized reset assertion, the result port's flop keeps its start value until the reset reaches it
three edges after its port falls, and the testbench took that value as a transfer. Its scoreboard now counts
transfers only once the power-up reset has cleared the ports (aa78d84). A run of ``--only gatesim`` on that
testbench passed the 12 runs of the synthesized netlist and failed the routed netlist's from one random start::

    fail final/test=special: fails from seed1: BENCH FAIL, after: 67000 ERROR [special] after start-up: op_ready 0
    seed_ready 0 after 50.0 ns

The testbench held both resets for 8 clk_core cycles at start-up, shorter than the specification's power-up rule
(4 pclk cycles), so the core took its copy of CTRL from a synchronizer that had not been flushed, as the own
four-state check had shown on a short reset. The testbench now holds both resets for 5 pclk cycles (adc04b5). With it
``signoff run signoff/vred.toml --only gatesim`` passed 24 of 24 runs on the synthesized and the routed netlist,
from three random starts and from all ones (16 minutes).

IR drop
-------

The worst VDD drop lies at the east end of the SRAM band, at ``u_lane_ram9`` (353.1, 93.9 um). The planned pad
grid puts VDD pads every 50 um from x = 25 um and VSS pads from x = 50 um, so the last VDD column stands at
x = 325 um and the east 45 um of the die are fed from there, while VSS has a column at 350 um (its drop stays
within the limit). An earlier layout of the same grid passed at under 2%. The miss is 0.02 points, with each SRAM
counted at 4 mW from an estimate. Tile and top together drop 2.22% of the 3% per rail. The pad grid is the plan's
until the chip's bump map is known; neither it nor the mesh was changed after this run.

Report lines
------------

The check lines of the stopped whole run, as printed::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    OPEN  size         1 of 2 items passed, 99 s
    PASS  placement    4 of 4 items passed, 100 s
    PASS  structure    7 of 7 items passed, 120 s
    PASS  design       14 of 14 items passed, 122 s
    PASS  grid         7 of 7 items passed, 173 s
    PASS  crossings    7 of 7 items passed, 356 s
    PASS  equiv        6 of 6 items passed, 620 s
    PASS  lvs          7 of 7 items passed, 1260 s
    PASS  electrical   13 of 13 items passed, 1862 s
    PASS  parasitics   3 of 3 items passed, 1867 s
    PASS  slack        36 of 36 items passed, 1876 s
    PASS  corners      11 of 11 items passed, 1877 s
    PASS  coverage     3 of 3 items passed, 2137 s
    PASS  macros       11 of 11 items passed, 2271 s
    PASS  bench        16 of 16 items passed, 2664 s
    PASS  power        4 of 4 items passed, 3274 s
    FAIL  ir           1 of 2 items passed, 4040 s
    FAIL  gatesim      0 of 24 items passed, 5724 s
    PASS  routing      6 of 6 items passed, 6040 s
    fail cells: 88268 cells (at most 42000), buffers and ties aside; 28000 planned [open: 87,906 cells of the top's own (buffers and ties aside) against at most 42,000; the scheduler's tree engine and
    fail drop/VDD: 2.0204 % (at most 2), 14.1 mV at u_lane_ram9.u_macro (353.074, 93.936)
