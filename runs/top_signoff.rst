Whole sign-off of the top
=========================

The top has whole runs of ``signoff run signoff/vred.toml --record`` on record, each on a layout rebuilt from the
committed files. The tile entered each as its abstract, its timing views of each corner (written one corner a
session) and its GDS, after its own whole run had passed (tile_signoff). Each run below changed one thing, which a
miss of the run before called for.

.. list-table::
   :header-rows: 1
   :widths: 10 30 18 42

   * - Run
     - Change
     - Commit
     - Result
   * - A
     - the layout of 9c7540c, rebuilt on a new machine
     - 068d19d
     - Whole run, 67 minutes at 10 jobs. Failed ir (VDD 2.02%) and rtl; open: size, mutants (23 of 30).
       Setup +103.4 ps (SS), hold +8.9 ps (FF).
   * - B
     - M5 straps over the SRAMs every 0.96 um
     - d41a3a7
     - VDD 1.61%, VSS 1.48%; mutants 28 of 30 and 17 of 20 with the new tests. rtl failed as in A, and the run
       was stopped in its last timing checks. Setup +49.6 ps, hold +8.8 ps.
   * - C
     - level buffers' control bits packed
     - b57ac2b
     - rtl passed (7 of 7). Electrical failed: 276 scan enable pins over the slew limit and ``rst_core_n``
       without a port buffer. Stopped then.
   * - D
     - 20% slew margin in the placement's repair
     - not committed
     - Layout only: 680 scan enable pins over the slew limit after the repair on routed wires. Dropped.
   * - E
     - fanout limit of 32 in the layout's constraints, a kept buffer on every input port
     - da60af8
     - Whole run, 76 minutes at 12 jobs. Every check passed but size (pending) and levels: the tile's
       whole run predated the RTL change, and its rerun (tile_signoff) then let ``--only levels`` pass.
       Setup +122.5 ps (SS), hold +8.0 ps (FF), VDD 1.60%, VSS 1.48%, rtl 7 of 7, mutants 28 of 30 and 17 of 20.
   * - F (clean rebuild)
     - chains in the tree's leaf order, hold margin 3 ps, SRAM write clocks two levels up, scan_mode tree buffered
       and kept (top_hold); re-planned size limits
     - 3ffc79a
     - Whole run from a clean checkout, about 86 minutes at 11 jobs beside the own checks. SIGNOFF PASS, 29 checks.
       Setup +99.5 ps (SS), hold +7.5 ps (FF), port skew 54.4 ps of 62.5, VDD 1.60%, VSS 1.48%.

IR drop
-------

Run A failed the top's 2% share on VDD by 0.02 points::

    FAIL  ir           1 of 2 items passed
        fail drop/VDD: 2.0203 % (at most 2), 14.1 mV at u_lane_ram9.u_macro (353.074, 93.936)

A run of ``--only ir`` on the same layout, made before the tile's own whole run existed, read 1.98% with a 9%
lower average current; with no such run to take each tile's 4.55 mW from, it most likely counted the tiles at their
Liberty power alone. The figure above is the one with the tiles' own power. The drop map
(ir/VDD.voltage.csv) showed every SRAM 10 to 14 mV low, while the cells beside the east SRAM were at most 9.4 mV
low, so the SRAMs' own feed set the worst figure. Each SRAM draws its 4 mW through the via stacks where the M5
straps over it meet the M8 mesh, 28 stacks of three cuts on each net at a strap pitch of 1.92 um. The straps now
stand every 0.96 um (flow/top/pdn.tcl), which doubles the stacks.

.. list-table::
   :header-rows: 1

   * - Layout
     - VDD
     - VSS
     - Setup (SS)
     - Global-route overflow
   * - M5 over SRAMs every 1.92 um (run A)
     - 2.02%, 14.1 mV
     - 1.95%, 13.6 mV
     - +103.4 ps
     - not read
   * - every 0.96 um (``--only ir,slack,electrical``, then run B)
     - 1.61%, 11.3 mV
     - 1.48%, 10.4 mV
     - +49.6 ps
     - 1,454

The pad grid stays the plan's (16 um pads every 50 um on each rail, until the chip's bump map is known).

RTL comparison
--------------

Runs A and B failed the rtl check, which compares the routed netlist register by register with the RTL::

    FAIL  rtl          5 of 6 items passed
        fail registers: 5576 of 28229 registers' next states differ from the RTL:
        u_sched.u_tree.g_level[0].g_entry[0].flags[0], ...
        note: 246 registers of the RTL have no partner: u_sched.u_tree.level_moved[11][1], ...
        note: 246 registers of the final netlist have no partner: u_sched.u_tree.level_moved[0][0], ...

Every point lay behind the level buffers of ``vred_sched_tree``, whose control bits (``level_valid``,
``level_moved``, ``level_first``, ``level_next``, ``level_older``) were unpacked arrays of two and three
dimensions. The check's reader (read_slang, then memory_map) turned each into one word per level with entry e at
bit 2 - e, and named the bits by their place in the word, while synthesis named each register by its entry. Pairing
by name therefore took entry 0 for entry 2, and the three-dimensional arrays found no partner at all.

The module was then synthesized alone with the project's script, and its RTL, the check's reading of it and its
netlist were simulated side by side in Verilator from reset, 16 runs of 20,000 cycles with random inputs, every
output and every register compared in each cycle. The reading equalled the RTL in every run once its bits were
taken in reverse order. The netlist equalled the RTL in 14 runs; in the other two, free random inputs made the
partner search read past the end of the 50-entry store (which synthesis warns of), where the RTL holds x and
the netlist another value. The equivalence tool proved the module's netlist equal to its RTL with x taken as don't
care, and did not decide within 900 s with x free. Sign-off's own pairing, applied to the module with the RTL's
bit names corrected, paired all 11,034 registers and found no difference.

No behaviour was found to differ, so the RTL was changed only in its declarations: the control bits are now packed
(b57ac2b), which every reader orders with entry e at bit e. The top was synthesized and routed again, and in run C
the check passed::

    PASS  rtl          7 of 7 items passed, 954 s

Electrical
----------

The layout of run C, whose placement changed with the new netlist, failed two electrical items::

    FAIL  electrical   6 of 13 items passed
        fail slew/func/SS: 276 pins over; worst u_intake.s1_data[122]$_DFF_P_/SE 0.3528 ns (at most 0.32)
        fail slew/func/TT: 1 pins over; worst load_slew16866/A 0.3345 ns (at most 0.32)
        fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_core_n

The first 276 pins were scan enables of the intake register at the west edge, all on one CKINVDCx20 that the
placement's repairs had left driving 281 loads. Its slew met the limit on the placement's estimates, and the
repair on routed wires reported 275 pins past the limit and changed nothing. The second was a
253 um net with a single buffer at its far end. ``rst_core_n`` had lost the buffer that the port buffering gives
every input, in the placement's timing-driven repair.

Trial D gave the placement's repair a slew margin of 20%. The scan enable then reached the same flops through a
chain of small inverters and hold cells and one BUFx24 on 338 loads, and 680 pins ended over the limit by up to
60%. The names of those cells (rebuffer) show that timing repair, which the layout runs with scan_en free, had
shaped the tree rather than the slew repair. The margin was dropped.

Run E sets a fanout limit of 32 in the layout's own part of the constraints (sign-off's part sets none), so the
placement's repair builds every wide net into a tree, and the hook after the clock tree puts a dont_touch buffer
beside each input port that drives logic with no buffer or inverter of its own. The repair on routed wires then
ended with no pin over a limit, at a setup slack of +109.6 ps and a hold slack of +9.2 ps on its own extraction.

Sign-off agreed in run E::

    PASS  electrical   13 of 13 items passed, 450 s


Mutants
-------

Run A drew the same 30 and 20 mutants as the draw of the session before and caught 23 and 14. Tests were added for
the survivors (bench_and_mutants), and run B caught 28 of 30 and 17 of 20. The survivors left are the APB side's
record of a core reset during an access (the interface specification allows the old or the new value there), a
partner compare of store entry 22 and the level-1 move (no legal sequence reaches either), ``order_tag`` written
in reset (every entry's valid bit is cleared then) and an adder stage valid that feeds only clock gates.

DRC
---

The deck ran on 145 of the die's 722 windows of 10 um, the share that sign-off draws, and found no marker outside
the rules that stock blocks break too. The window reports also hold markers of M4.W.5, M5.W.5, M4.S.2, M3.A.1 and
M3.W.1, which the earlier, unfinished run had listed. The check leaves out markers on a black box's pins (the SRAMs
have no layout and are drawn from their LEF) and markers outside the window proper, in the margin cut around it.
Its list of counted markers (drc/violations.txt) holds none of these rules, so every one of them was of those two
kinds; 54 of the 188 M4.W.5 markers were seen to lie on SRAMs, and the rest were not located. The other 577
windows were not checked in these runs.

Figures of run E
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - Setup slack, func (SS / TT / FF)
     - +122.5 ps / +296.8 ps / +377.0 ps; worst path ``u_sched.done[127]`` to ``u_sched.drain_odd_tag[1]``
   * - Hold slack, func (SS / TT / FF)
     - +18.4 ps / +12.6 ps / +8.0 ps
   * - Clock
     - latency 467 ps, skew 34.5 ps, slew 35.7 ps (SS), port skew 21.9 ps against 62.5 ps
   * - Static IR drop
     - VDD 1.60% (11.2 mV), VSS 1.48% (10.3 mV), against 2% each
   * - Power on the workload (TT)
     - 228.2 mW, 188.5 mW of it the SRAMs' estimate; each tile at the 4.55 mW of its own run
   * - Cells
     - 89,055 of the top's own against at most 42,000 (pending); 113,930 placed
   * - Coverage of lines and branches
     - 99.4% and 99.7%
   * - Mutants caught, all and control
     - 28 of 30 and 17 of 20
   * - DRC
     - 0 on 145 of 722 windows (127,462 markers in stock rules); a second draw of 145 windows
       (``--only drc --seed 2``) also passed. How many windows the two draws share was not counted.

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

Report lines
------------

Run E, as printed (times and notes left out)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed
    OPEN  size         1 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  structure    7 of 7 items passed
    PASS  grid         7 of 7 items passed
    PASS  bench        16 of 16 items passed
    PASS  macros       11 of 11 items passed
    PASS  coverage     3 of 3 items passed
    PASS  crossings    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  lvs          7 of 7 items passed
    PASS  rtl          7 of 7 items passed
    PASS  power        4 of 4 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  ir           2 of 2 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          21 of 21 items passed
    FAIL  levels       0 of 1 items passed
    PASS  goals        4 of 4 items passed
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL vred (not signed off): 27 passed; failed: levels; open: size; not applicable: frozen, antenna, rebuilt, faults, record

After the tile's fourth whole run (tile_signoff), ``--only levels`` on the top passed::

    PASS  levels       1 of 1 items passed, 14 s

Clean rebuild
-------------

``make signoff`` ran on a clean checkout of 3ffc79a with build/ linked to an empty folder. It synthesized and laid
out both levels, wrote their views and pictures (7 minutes in all), ran the tile's whole sign-off (SIGNOFF PASS,
tile_signoff) and then the top's beside the own checks (own_checks). A first start of the make with
``--record --release`` stopped at the sign-off step, since a release run compares with a record written before
it; the make was started again with ``--record``, and found every stage of the layout up to date. The top's routed
netlist is identical to that of run F of the hold work (top_hold), which the make's stages therefore reproduce.

::

    PASS  electrical   13 of 13 items passed, 449 s
    PASS  slack        36 of 36 items passed, 458 s
    PASS  lvs          7 of 7 items passed, 603 s
    PASS  rtl          7 of 7 items passed, 1031 s
    PASS  gatesim      24 of 24 items passed, 1157 s
    PASS  power        4 of 4 items passed, 1344 s
    PASS  ir           2 of 2 items passed, 1530 s
    PASS  drc          3 of 3 items passed, 1935 s
    PASS  mutants      2 of 2 items passed, 2042 s
    pass port_skew/func/SS/clk_core 0.054441 ns (at most 0.0625), u_seed.s1_data[62]$_DFF_P_/CLK at 0.5304, mean 0.476
    pass ir drop/VDD 1.6026 % (at most 2), 11.2 mV at u_lane_ram9.u_macro (353.074, 93.936)
    pass goals die_area_um2 69373 (at most 69373)
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS vred: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run E (da60af8)
     - Clean rebuild (3ffc79a)
   * - Setup slack, SS
     - +122.5 ps
     - +99.5 ps
   * - Hold slack, FF
     - +8.0 ps
     - +7.5 ps
   * - Port skew at SS (farthest port register from the mean)
     - 18.7 ps
     - 54.4 ps (``u_seed.s1_data[62]``)
   * - Clock latency, skew, clock pin slew (TT)
     - 467 ps, 34.5 ps, 35.7 ps
     - 476 ps, 88.4 ps, 34.6 ps
   * - Top's placed cells, cell area
     - 113,930, 18,661.8 um2
     - 108,673, 18,327.1 um2
   * - Hold buffers
     - 10,087
     - 5,021
   * - Wire length
     - 1,275,390 um
     - 1,359,850 um
   * - Power at TT on ``workload``
     - 228.2 mW
     - 228.2 mW (top's own cells 39.6 mW)
   * - IR drop, VDD and VSS
     - 1.60%, 1.48%
     - 1.60%, 1.48%
   * - Coverage, lines and branches
     - 99.4%, 99.7%
     - 99.4%, 99.7%
   * - Mutants, all and control
     - 28 of 30, 17 of 20
     - 29 of 30, 17 of 20
   * - DRC markers outside the stock rules
     - 0 on 145 of 722 windows
     - 0 on 145 of 722 windows

The port skew and the clock skew grew with the SRAM write clocks, two of which hang on one trunk net
(``clknet_9_13__f_clk_core``) and slow its branch, under which ``u_seed.s1_data[62]`` lies (top_hold, run G). The
margin to the port skew bound is 8 ps at SS. Wire length grew by 6.6%. The chains' tree order is the change that
adds wire, since its hops cross from one leaf cluster to the next, but the growth was not split by net. Power did
not move: the hold cells taken out are small, and each SRAM still counts at 8.45 mW. The deck ran on the 145 windows
that sign-off draws; the other 577 were not checked in this run.

