Integration of vred
===================

``vred`` is a hard block of 370.224 x 187.380 um in ASAP7, built for clk_core at 800 MHz at the slow corner (SS,
0.63 V, 100 C). It contains eight instances of the hardened tile ``vred_tile`` (58.320 x 58.320 um) in two rows, 18
SRAMs (``fakeregfile_128x64``) in the band between the rows, and its own standard cells. It has two clocks, one
reset for each, one supply pair (VDD and VSS) and no analog or pad cells. Its behaviour at the ports is given in
the interface specification.

Unless a row says otherwise, the figures below come from the clean rebuild of commit 3ffc79a: both levels built
from a clean checkout by ``make signoff``, each with its whole sign-off run (top_signoff and tile_signoff, section
Clean rebuild). Pin positions were read from the routed DEF of run E (da60af8); the pins are placed by the
floorplan script, which did not change after it. Positions are in um from the lower left corner of the
die, and a pin's position is its centre. Figures that pass through an SRAM rest on its typical-only view and are
estimates.

Pins
----

Every signal pin lies on the die edge. The west and east pins are on M4 (0.084 x 0.024 um), at least two M4 tracks
(0.096 um) apart. The scan pins of the tiles' chains are on M5 (0.024 x 0.084 um) on the south and north edges. The
load-return pins are on M7 (0.032 x 0.400 um) at the M7 pitch of 0.064 um.

.. list-table::
   :header-rows: 1
   :widths: 9 40 7 44

   * - Edge
     - Ports
     - Layer
     - Position
   * - West
     - ``op_data[511:0]`` (elements 0 to 7)
     - M4
     - y 3.180 to 59.436, beside the south tile row
   * - West
     - ``op_data[1023:512]`` (elements 8 to 15)
     - M4
     - y 127.980 to 184.236, beside the north tile row
   * - West
     - ``op_valid``, ``op_ready``, ``op_mask``, ``op_tag``, ``op_mode``, ``op_first``, ``op_last``
     - M4
     - y 111.660 to 114.252, in this order
   * - West
     - ``clk_core``, ``rst_core_n``, ``scan_en``, ``scan_mode``
     - M4
     - y 104.844, 104.940, 105.036 and 105.132
   * - West
     - ``scan_in[38:32]``, ``scan_out[38:32]``
     - M4
     - y 121.260 to 122.508, each input beside its output
   * - East
     - ``seed_*``, ``res_*``
     - M4
     - y 45.996 to 60.396, beside the south tile row
   * - East
     - ``scan_in[39]``, ``scan_out[39]``
     - M4
     - y 104.556 and 104.652
   * - East
     - ``pclk``, ``rst_apb_n``
     - M4
     - y 126.828 and 126.924
   * - East
     - ``apb_*``
     - M4
     - y 127.020 to 184.236, beside the north tile row
   * - South
     - ``ld_in_data``, ``ld_in_be``, ``ld_in_valid``
     - M7
     - x 215.696 to 252.560, y 0 to 0.400
   * - South
     - ``scan_in`` and ``scan_out`` of chains 0 to 15 (tiles 0 to 3)
     - M5
     - x 161.196 to 161.868 (tile 0), 203.436 to 204.108 (tile 1), 286.476 to 287.148 (tile 2), 349.164 to
       349.836 (tile 3)
   * - North
     - ``ld_out_data``, ``ld_out_be``, ``ld_out_valid``
     - M7
     - x 215.696 to 252.560, y 186.980 to 187.380
   * - North
     - ``scan_in`` and ``scan_out`` of chains 16 to 31 (tiles 4 to 7)
     - M5
     - x 305.964 to 306.636 (tile 4), 264.204 to 264.876 (tile 5), 180.684 to 181.356 (tile 6), 117.996 to
       118.668 (tile 7)

Within each range the order of the bits is the one that the pin placer chose. The exact positions are in the
abstract (``vred.lef``).

The load-return pins run bit for bit from ``ld_in`` to ``ld_out``, so that blocks above and below can abut on the
same M7 tracks. Bit k of the 577-bit bus (data 0 to 511, byte enables 512 to 575, valid 576) is centred at x =
215.696 + 0.064 k on both edges. In the routed DEF all 577 pairs share their x position and layer.

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - Bit
     - k
     - ``ld_in`` x
     - ``ld_out`` x
   * - ``data[0]``
     - 0
     - 215.696
     - 215.696
   * - ``data[511]``
     - 511
     - 248.400
     - 248.400
   * - ``be[0]``
     - 512
     - 248.464
     - 248.464
   * - ``be[63]``
     - 575
     - 252.496
     - 252.496
   * - ``valid``
     - 576
     - 252.560
     - 252.560

The bus is centred on the spine between tile columns 1 and 2 (x 234.144), and its flops stand in bit order in the
band directly between the two pin rows.

The tile's pins face the top only. Its ring input (82 pins) is on M4 on the west edge and its ring output on M4 on
the east edge, at the same y bit for bit (3.228 to 55.068, 0.624 um apart). Its feed, inject, clock, reset and
scan pins (234) are on M5 on the north edge. The tiles of the north row are rotated by 180 degrees, so their north
edge faces the band too.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - Clock
     - Period
     - Notes
   * - ``clk_core``
     - 1.25 ns
     - All logic but the APB registers, the tiles and the SRAMs included. Setup uncertainty 30 ps, hold 8 ps.
   * - ``pclk``
     - 5.0 ns
     - APB registers of ``u_apb``. Asynchronous to clk_core. All crossings are inside the block, through
       two-flop synchronizers.
   * - both, mode ``shift``
     - 10 ns
     - Scan shift with ``scan_en`` and ``scan_mode`` at 1

Both clocks must run while their resets are asserted. The budgets below count from the mean arrival of the clock at
the block's registers. In the clean rebuild sign-off measured a clk_core latency of 476 ps, a skew of 88.4 ps and a
clock pin slew of 34.6 ps at TT. The port registers lie within 54.4 ps of the mean at SS, 35.5 ps at TT and 25.9
ps at FF, against sign-off's bound of 62.5 ps. The own checks on the same layout found the 1,794 clk_core
registers at the ports clocked 492.4 to 565.1 ps into the tree at SS and 307.2 to 347.2 ps at FF (own_checks).

Port timing
-----------

A budget is the delay outside the block, counted from the mean clock arrival at the registers. What is left inside
is the period less the 30 ps of setup uncertainty and the budget. The earliest arrival is taken as 0 at every
port. Every input is driven by ``BUFx4_ASAP7_75t_L`` and every output drives 5 fF. These are the functional
budgets of constraints/vred.func.sdc.

The mean counts every register of the clock, the tiles' among them. Where the tiles are read by their timing
views, as in a chip-level run, the 900 MHz constraints (constraints/vred_900.func.sdc and .shift.sdc) take each
tile's registers at the clock arrival at its clock pin plus the tile's mean insertion from that pin, from a table
of each corner that they carry. Their reference pin is the register nearest the mean of the top's own registers,
and the least input delay and the greatest output delay of every clk_core port are moved by that register's
lead over the mean of all. In the 2.1 record run that lead was 12.7 ps at FF and 14.3 ps at SS, and the mean of
all read this way came within 0.9 ps of the flat reading (274.7 against 274.0 ps at FF, 432.8 against 433.7 ps
at SS). The hand-off constraints of 2.1 carry the lead of their own session as numbers (-14.7 ps of least input
delay, +14.7 ps on the greatest output delays), which errs to the safe side at FF. The 800 MHz constraints take
the register nearest the mean of the top's own registers without that lead.

.. list-table::
   :header-rows: 1
   :widths: 26 10 10 10 44

   * - Ports
     - Clock
     - Budget
     - Inside
     - At the boundary
   * - ``op_data``, ``op_mask``, ``op_mode``
     - clk_core
     - 450 ps in
     - 770 ps
     - Intake register ``u_intake.s1_*``. The 1,024 data flops are fixed in the row of their pin.
   * - ``op_valid``, ``op_tag``, ``op_first``, ``op_last``
     - clk_core
     - 450 ps in
     - 770 ps
     - Intake register, and a few gates in front of the credit count and the ``op_ready`` flop
   * - ``op_ready``
     - clk_core
     - 450 ps out
     - 770 ps
     - Flop fixed beside the pin
   * - ``seed_data``, ``seed_tag``, ``seed_valid``
     - clk_core
     - 500 ps in
     - 720 ps
     - Seed register ``u_seed.s1_*``. ``seed_valid`` is ANDed with ``seed_ready`` in front of it.
   * - ``seed_ready``, ``res_valid``
     - clk_core
     - 500 ps out
     - 720 ps
     - Flops fixed beside their pins
   * - ``res_data``, ``res_flags``, ``res_tag``
     - clk_core
     - 500 ps out
     - 720 ps
     - Result port register
   * - ``res_ready``
     - clk_core
     - 500 ps in
     - 720 ps
     - Not registered. It enables the load of the result port register and the advance of the result FIFO.
   * - ``ld_in_*``
     - clk_core
     - 550 ps in
     - 670 ps
     - Pass-through flops ``u_ldpass.out_*``, no logic and no reset
   * - ``ld_out_*``
     - clk_core
     - 550 ps out
     - 670 ps
     - Straight from the pass-through flops
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``
     - pclk
     - 2.0 ns in
     - 2.97 ns
     - Not registered. Address decode and access control in front of the APB registers.
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - pclk
     - 2.0 ns out
     - 2.97 ns
     - Flops, ``apb_pready`` fixed beside its pin
   * - ``scan_in[38:0]``, ``scan_out[38:0]``
     - clk_core
     - 500 ps
     -
     - First and last flop of each chain. Setup is not checked in functional mode, where the ports are static.
   * - ``scan_in[39]``, ``scan_out[39]``
     - pclk
     - 2.0 ns
     -
     - As above, on pclk
   * - ``rst_core_n``, ``rst_apb_n``
     - own clock
     - 1.25 ns, 5.0 ns
     -
     - First flop of ``u_rst_core`` or ``u_rst_apb``. The path is held to one period of its clock, with no hold
       check, and reaches no other flop.
   * - ``scan_en``, ``scan_mode``
     -
     -
     -
     - Held at 0 in functional use. Sign-off times the functional mode with both at 0.

In mode ``shift`` (constraints/vred.shift.sdc) both clocks have a period of 10 ns, the scan ports have a budget of
4.0 ns in and out, the functional ports keep their functional budgets, and the reset ports are held to one shift
period.

In the clean rebuild the top met setup with +99.5 ps at SS and hold with +7.5 ps at FF. Flat timing across the
hierarchy met setup with +43.1 ps and hold with +7.6 ps in functional mode, and hold with +7.6 ps in shift
(own_checks).

Resets
------

Each domain has its own active-low reset port, sampled by three flops on its own clock, on assertion as well as on
release. With E the first rising edge that samples the port low and R the first that samples it high, the
handshake outputs of the domain clear on edge E + 2, the rest of the domain is reset on edge E + 3, and both leave
reset on edge R + 3. All resets act synchronously, and the clock of the domain must run while its reset is low.
With ``scan_mode`` at 1 both resets come straight from their ports.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - 
     - ``rst_core_n`` alone
     - ``rst_apb_n`` alone
     - Both together
   * - Outputs cleared on E + 2
     - ``op_ready``, ``seed_ready``, ``res_valid``
     - ``apb_pready``, ``apb_prdata``, ``apb_pslverr``
     - All six
   * - State
     - Every reduction, buffered beat, seed and result is dropped and every tag is idle. ERR, ERR_TAG and the
       counters return to 0.
     - CTRL returns to its reset value, 0x0000_0000, on E + 3. An access in progress is abandoned unless it
       completes by E + 2.
     - All of it. The core takes the reset value of CTRL.
   * - Other domain
     - The APB side keeps running. ID and CTRL stay accessible, and a core register access ends with
       ``apb_pslverr``.
     - The core keeps running and counting with its copy of CTRL.
     -
   * - Load-return bus
     - Keeps passing
     - Keeps passing
     - Keeps passing
   * - After the release
     - ``op_ready`` and ``seed_ready`` can rise at most 30 ns after ``rst_core_n`` rises, once the core holds a
       fresh copy of CTRL with ``ENABLE`` set.
     - An access may start in the first pclk cycle and takes at most 3 added wait states.
     - As for each alone
   * - Least length
     - 2 clk_core cycles, and 4 for the APB side to see it
     - 2 pclk cycles
     - 4 pclk cycles (20 ns, 16 clk_core cycles)

At power-up both resets must be held low together for at least 4 pclk cycles with both clocks running, because the
crossings' synchronizers have no reset and must be flushed before the core takes its copy of CTRL. A four-state
simulation with both held for only 2 or 3 cycles left ``op_ready`` and ``seed_ready`` unknown after the release.

Scan
----

The block is full scan with 40 chains. ``scan_en`` is the shift enable of every scan flop and the test enable of
every clock gate. ``scan_mode`` takes the resets around their synchronizers. Both must be 0 in functional use. In
shift both are 1 and both clocks run at 10 ns. Each chain stays within one clock domain, so there is no lockup
latch. The library's scan flop has only an inverting output, so a chain of odd length inverts its data.

.. list-table::
   :header-rows: 1
   :widths: 22 18 14 26 20

   * - Chains
     - Flops each
     - Clock
     - Ports
     - Inverts
   * - 4k and 4k + 2 (chains 0 and 2 of tile k)
     - 780
     - clk_core
     - South edge beside tile k for k = 0 to 3, north edge for k = 4 to 7
     - no
   * - 4k + 1 and 4k + 3 (chains 1 and 3 of tile k)
     - 781
     - clk_core
     - As above
     - yes
   * - 32
     - 4,053
     - clk_core
     - West edge
     - yes
   * - 33 to 38
     - 4,054
     - clk_core
     - West edge
     - no
   * - 39
     - 62
     - pclk
     - East edge
     - no

The 40 chains hold 53,415 flops, every scan flop of the routed netlist. A four-state simulation of the routed
netlists shifted a pattern through every chain and returned it after exactly the chain's length (own_checks, clean
rebuild). The top's chains are stitched by location after global placement and walked again in the clock tree's leaf
order once the tree is built, so that most shift hops launch and capture from one leaf buffer. Their order is
therefore traced from the routed netlist (``vred.v`` and ``vred_tile.v``), not from the RTL. The RTL ties
``scan_out`` to 0. The project has no run of test pattern generation on record, so no fault coverage is known.

Power
-----

The supply pins of the block are its M9 straps. The grid below them is a mesh on M8 and M9, M5 straps, and M1 and
M2 rails under the rows.

.. list-table::
   :header-rows: 1
   :widths: 12 14 12 16 46

   * - Layer
     - Direction
     - Width
     - Pitch per net
     - Position
   * - M9
     - vertical
     - 2.0 um
     - 6.48 um
     - VSS from x 4.16 to 367.04 (57 straps), VDD from x 7.40 to 363.80 (56 straps), over y 2.151 to 185.229
       (VSS) and 185.860 (VDD). These are the supply pins.
   * - M8
     - horizontal
     - 1.6 um
     - 5.4 um
     - VSS from y 4.16 to 182.36, VDD from y 6.86 to 185.06, 34 straps each
   * - M5
     - vertical
     - 0.12 um
     - 2.7 um
     - Over the top's own rows. Over each SRAM every 0.96 um, over each tile the tile's own straps every 5.4
       um.
   * - M1, M2
     - horizontal
     - 0.018 um
     - 0.54 um
     - Rails under the rows

Via stacks from M5 to M8 leave M6 and M7 free for signals. The static drop limit of 3% per rail is shared between
the levels, 1% in the tile and 2% at the top. Sign-off's analysis took the supply from planned pads of 16 um every
50 um on each rail, with VDD and VSS offset by 25 um in both directions, until the chip's bump map is known. Each
pad feeds the M9 straps of its net within 8 um of its centre at three points 5.33 um apart. These points are listed
in the sign-off configuration of the top (``[power]``).

.. list-table::
   :header-rows: 1
   :widths: 14 36 16 34

   * - Net
     - Pad centres
     - Pads
     - Feed points on M9
   * - VDD
     - x = 25 + 50i, y = 25 + 50j
     - 28 (7 x 4)
     - 204
   * - VSS
     - x = 50 + 50i, y = 50 + 50j
     - 21 (7 x 3)
     - 162

With these pads the drop was 1.60% (11.2 mV) on VDD and 1.48% (10.3 mV) on VSS at the top, and 0.20% (1.41 mV)
in the tile, both in the clean rebuild. The analysis counted each tile at the 4.55 mW of its own run and each SRAM
at 8.45 mW (its Liberty power with the specification's 4 mW added), so the top's figures are estimates. A bump map with fewer or farther feed points than these needs the
analysis repeated.

SRAM power
~~~~~~~~~~

The SRAMs' power is estimated in the plan, section Power, SRAM power, from the testbench's access counts and the
SRAM's typical-only Liberty view: 4.42 mW for each operand SRAM and 1.89 mW and 1.35 mW for park SRAMs A and B
under the sustained ordered workload, and 2.28 mW and 0.13 mW under long trees. The drop analysis counts each SRAM
at its Liberty power charged at every clock edge (about 4.4 mW) with the 4 mW of the specification's setting
added, 8.45 mW in all, which covers every estimate.

Layers and keep-outs
--------------------

.. list-table::
   :header-rows: 1
   :widths: 14 24 24 38

   * - Level
     - Signals
     - Supply
     - Free for the level above
   * - ``vred_tile``
     - M2 to M5, clock from M4
     - M1 and M2 rails, M5 straps (the supply pins)
     - M6 to M9 over the whole tile. Its abstract blocks M1 to M5.
   * - ``vred``
     - M2 to M7, clock from M4
     - M8 and M9 mesh, M9 straps (the supply pins)
     - None. The block uses every layer up to M9 over its whole die, and the chip's signals cannot cross it.

At the top, M6 over the tile rows carries the intake bus (lanes 0 to 7 over the south row, 8 to 15 over the north
row), and M7 over the spine carries the load-return bus in a corridor about 50 um wide. The SRAMs block M1 to M4 and
keep a halo of 1.08 um. The channels of 4.32 um between tile columns have no rows and carry the ring wires.

Views
-----

``make views`` writes the hand-off views of each level into build/views/vred_tile/ and build/views/vred/. The
manifest.txt in each folder lists every file with its corner or mode, its sha256 and the commit it was built from.
The SRAM has a typical view only, so its arcs are the same in every corner and carry a derate of 0.90 and 1.10 in
the constraints.

.. list-table::
   :header-rows: 1
   :widths: 26 44 18 12

   * - File
     - Contents
     - Corner or mode
     - Commit
   * - ``<level>.gds``
     - Layout. The top's is merged with the tile's.
     -
     - see manifest.txt
   * - ``<level>.lef``
     - Abstract with pins, supply pins and blockages
     -
     - see manifest.txt
   * - ``<level>_slow.lib``
     - Timing model
     - SS, 0.63 V, 100 C
     - see manifest.txt
   * - ``<level>_typ.lib``
     - Timing model
     - TT, 0.70 V, 25 C
     - see manifest.txt
   * - ``<level>_fast.lib``
     - Timing model
     - FF, 0.77 V, 0 C
     - see manifest.txt
   * - ``<level>.v``
     - Routed netlist with the scan chains
     -
     - see manifest.txt
   * - ``<level>_slow.spef``
     - Parasitics of the routed level
     - SS
     - see manifest.txt
   * - ``<level>_typ.spef``
     - Parasitics of the routed level
     - TT
     - see manifest.txt
   * - ``<level>_fast.spef``
     - Parasitics of the routed level
     - FF
     - see manifest.txt
   * - ``<level>.func.sdc``
     - Constraints of functional mode
     - func
     - see manifest.txt
   * - ``<level>.shift.sdc``
     - Constraints of scan shift
     - shift
     - see manifest.txt
   * - ``manifest.txt``
     - Corner or mode, sha256 and commit of each file above
     -
     -

Release 1.1 changes only the top's netlist, by five gates in the APB registers, and keeps its pins, outline, clock
tree and placement. ``make views-eco`` writes its views from the ECO's routed database into build/views/vred_eco/,
with the same files and names as above. The clean run of the 1.1 release wrote them from commit 9c5b118, and its
manifest names that commit. The tile's views are those of 1.0. Compared pin by pin with the 1.0 top's views of the same
run, the 1.1 timing models differ on 56 of 2,524 pins at each corner, all on pclk: the APB ports, ``pclk``,
``rst_apb_n``, ``scan_en`` and ``scan_out[39]``. The largest change at SS is 69.9 ps, in the setup arc of
``apb_pwdata[0]``, whose path now runs through the new gates. No arc of a clk_core port changed.

Releases 1.2 and 2.1 are new layouts of the top in the same outline, pins and pin order, with the tiles of 1.1 and
2.0. ``make views-800`` and ``make views-900`` write their views into build/views_800/ and build/views_900/, with
the same files and names as above. What follows for 2.0 holds for 2.1, with the figures of runs/fixes.rst.

Release 2.0 is the 900 MHz grade, a new layout of both levels in the outline and pins of 1.1. ``make views-900``
writes its views into build/views_900/vred_tile/ and build/views_900/vred/, with the same files and names as
above, and their manifests name the commit that they were built from (6585769 for the release run). Its sign-off
checks the pins, their order and the outline of both levels against the routed 1.1 layouts, so the LEF pins and
the floorplan placement are those of 1.1. For the chip it differs from 1.1 in these respects (figures of the 2.0
release run, runs/grade900.rst):

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - 1.1
     - 2.0
   * - clk_core period in the timing views and constraints
     - 1.25 ns
     - 1.111 ns; port budgets unchanged in ps
   * - Mean clock latency at the top's registers, SS
     - 476 ps
     - 438 ps
   * - Port registers' spread from the mean, SS (sign-off's bound)
     - 54.4 ps (62.5 ps)
     - 39.2 ps (55.6 ps)
   * - Clock to output at SS, 20 ps clock slew and 5 fF: ``op_ready``, ``res_valid``, ``ld_out_valid``
     - 741.7, 665.9 and 753.4 ps
     - 718.8, 669.5 and 701.6 ps
   * - Power at TT on the ``workload`` run (estimate)
     - 228.1 mW, SRAMs with 4 mW added
     - 257.2 mW, SRAMs with 4.5 mW added
   * - Static IR drop inside the block, VDD and VSS
     - 1.60% and 1.48%
     - 1.81% and 1.66%
   * - Core-register read after a core reset returns data
     - setup phase 3 pclk cycles after the rise
     - setup phase 5 pclk cycles after the rise

The tile's clock latency rises from 187 to 192 ps at SS. Every pin of both levels keeps its layer and position,
and the M8 and M9 supply straps of the top are unchanged.

Setup is signed off at the slow corner and hold at the fast corner. The tile's abstract and its three timing
models were written and read by the top's own flow and sign-off runs. The clean rebuild and the release run wrote the
top's views, and their checks passed; no run on record has read them into a chip-level flow.

Open items
----------

These are open at both levels, with the figures of the clean rebuild (3ffc79a). Both levels ended SIGNOFF PASS
there, and every own check passed.

- DRC: no marker outside the rules that stock blocks break too, on the windows that sign-off draws (all of the
  tile, 145 of the top's 722 windows, and another 145 drawn with ``--seed 3``). At least 432 of the top's windows
  were not checked.
- LVS: passed as far as sign-off traces it (metal and vias to the pins of the cells and blocks). The kit has no
  device-level deck.
- Antenna: the kit has no antenna rules, and no antenna check was run.
- IR: within the shares, with each SRAM at an estimated 8.45 mW and the planned pads in place of the chip's bump
  map.
- Crosstalk: not analysed. The layout tool's crosstalk repair is off at the top, and sign-off times without
  coupling.
- Port clock spread: 54.4 ps from the mean at SS against sign-off's bound of 62.5 ps, the smallest margin of the
  clock checks. Two SRAM write clocks on one trunk net slow the branch of ``u_seed.s1_data[62]``.
- Mutants: eight survive, four at each level, each traced by reasoning and a probe, not by a proof.
- Setup and hold: met at both levels. The top keeps 5,021 hold buffers, most of them on the input ports and the
  pass-through, whose budgets allow no minimum delay.
- Views: the SRAM's cells are empty in the top's GDS, since the kit has no layout for them.
