Hold repair at the top
======================

The layout of record before this work (commit da60af8, sign-off run E) met hold with +8.0 ps at the fast corner,
but its timing repairs had inserted 10,087 hold buffers: 4,742 after the clock tree, 5,345 after global routing
and none after detailed routing. Each run below restarts from the placed top (or from the floorplan where the
flow's settings changed), with the same netlist, eight threads or fewer and six for the layout.

Where the buffers went
----------------------

``make hold-groups-top`` (flow/top/hold_groups.tcl and hold_groups.py) follows every chain of hold buffers in the
routed database to the pins it pads, times the worst hold path through each such pin at the fast corner with the
flow's own extraction, and sorts the paths by what launches and what captures them. Launch and capture are the
median clock arrivals at the two registers, early and late derated as the check sees them. The unpadded slack is
the final slack less the delay of the hold cells on the path, a close estimate of what the repair started from.

Run E's layout (da60af8):

.. list-table::
   :header-rows: 1
   :widths: 24 10 8 10 10 10 28

   * - Group
     - Buffers
     - Ends
     - Slack
     - Launch
     - Capture
     - Unpadded slack: < 0, 0-8, 8-16, >= 16 ps
   * - Scan shift hop
     - 4,729
     - 3,220
     - 29.1
     - 271.2
     - 313.2
     - 515, 944, 1,681, 80
   * - Input port to register
     - 2,410
     - 1,088
     - 39.1
     - 274.1
     - 314.4
     - 1,093, 9, 7, 4
   * - Pass-through (``ld_in`` to its register)
     - 1,479
     - 577
     - 58.3
     - 274.1
     - 336.3
     - 577, 0, 0, 0
   * - Register to SRAM input
     - 967
     - 815
     - 38.4
     - 274.3
     - 313.6
     - 735, 89, 16, 33
   * - Register to register
     - 614
     - 239
     - 59.9
     - 273.6
     - 327.8
     - 37, 29, 74, 126
   * - Tile output to output port
     - 1
     - 1
     - 85.6
     - 163.6
     - 313.1
     - 0, 0, 0, 1

Buffers are counted once for each pin their chain pads (10,200 in all), times in ps. No path from a tile's clock
pin to a top register, and none from a top register into a tile, needed a buffer, so the tiles' clock insertion
is not a cause here.

Causes
------

Scan shift hops. The chains were stitched by location before the clock tree, and the tree's branches do not follow
the strips and rows of the stitch. Only 12,539 of the 28,370 hops of chains 32 to 38 launched and captured from one
leaf buffer. A hop between branches that part near the root gets almost no reconvergence credit: one hop from
``g_level[11]`` to ``g_level[1]`` launched at 267 ps and captured at 329 ps, with 9.7 ps of credit. A shift hop
has only the flop's clock-to-output as data delay, so such a hop needs about 20 ps of padding.

Repair margin. With the 8 ps margin, 1,681 hops whose slack before the repair was 8 to 16 ps still got a cell,
because the repair times wires more pessimistically than the extraction after routing does. The final slack of
the padded ends sits well above the margin (medians of 29 to 60 ps).

Input ports and the pass-through. The port budgets start every input at the mean clock arrival with no minimum
delay. The reference register is derated early (274 ps at the fast corner) and the capturing register late (314
ps), and no reconvergence credit applies to an input delay, so about 30 ps of the 10% derate on a 290 ps tree is
lost on every input, against one port buffer of about 35 ps. These ends missed by 30 ps before repair.

SRAM inputs. The SRAM's model asks for 50 ps of hold on its write pins, and its write clock was balanced with the
registers that feed it (skew 19 ps after credit). Write data passes one inverter, so each bit missed by 20 to 30 ps.

Changes and runs
----------------

.. list-table::
   :header-rows: 1
   :widths: 8 44 12 12 24

   * - Run
     - Change from the one before
     - After tree
     - After global route
     - Result
   * - E (da60af8)
     - as recorded
     - 4,742
     - 5,345
     - 10,087 in the routed netlist
   * - A
     - chains walked again in the tree's leaf order after the tree (flow/top/scan_reorder.tcl)
     - 3,321
     - 2,888
     - 6,242; shift hops 41 buffers
   * - B
     - hold margin 3 ps instead of 8
     - 3,325
     - 1,679
     - 5,080; setup +119.2 ps, hold +7.2 ps; slew failed on 2 pins (below)
   * - C
     - B with each input port's registers on a buffer of its own two levels above their leaf
     - 2,553
     - 2,629
     - 5,234; dropped (below)
   * - D
     - B with each SRAM's write clock two levels above its leaf (flow/top/sram_clocks.tcl)
     - 2,954
     - 2,626
     - 5,580; SRAM inputs 639; slew failed again
   * - E2
     - D with hold repaired only after global routing
     - 6
     - 5,712
     - 5,718; dropped
   * - F
     - D with the scan_mode tree buffered with its case analysis lifted and then kept
     - 2,959
     - 2,040
     - 5,021; setup +99.5 ps, hold +7.5 ps, slew and capacitance clean
   * - G
     - F with a buffer of its own for each SRAM write clock, fed two levels up
     - 3,118
     - 2,757
     - 5,875; SRAM inputs 720, input ports 2,794; dropped

After the reorder, 26,061 of the 28,370 hops share a leaf (chain 34 from 805 to 3,530 of 4,053) and hold at the
shift hops needs 35 buffers instead of 4,729. The scan chains keep their members, their ports and the rule that no
chain ends on a synchronizer's first stage.

Run C moved 1,692 input registers onto 114 new buffers fed two levels above their leaf. The input group fell from
2,543 to 1,583 buffers, but the capture arrival moved only 10 ps, the moved registers lost their shared leaves with
their chain neighbours (shift hops 30 to 151) and the paths they launch needed more (register to register 366 to
981). It gained nothing overall and was dropped.

Runs B and D failed sign-off's slew check on the scan_mode tree (``load_slew24327/A`` 0.374 ns, limit 0.32 ns at
the slow corner). The functional constraints hold scan_mode at 0, and the layout's repairs take a constant net's
slew as ideal (36 ps where sign-off reads 377 ps), so after global routing a repair hung 62 um of the tree on a
delay cell. The post-tree hook now lifts the case analysis, repairs slew with 10% in hand, sets it again and keeps
the tree's nets from later repairs.

Run E2 left hold to the repair after global routing alone. It padded more, so both repairs stay.

In run F two SRAM write clocks of 25 fF each hang directly on one trunk net (``clknet_9_13__f_clk_core``, a
BUFx6f), whose slew rose to 143 ps at the slow corner and whose branch arrives about 40 ps later than before. The
latest port register, ``u_seed.s1_data[62]``, sits under it. Run G gave each write clock a BUFx12f of its own on that
net instead. Its SRAM group fell as expected, but the repair padded 5,875 ends in all, against 5,021 in run F, since
the count moves by several hundred from one run to the next with any change to the tree. Run F's layout is kept;
sign-off's clock check on it is in top_signoff (clean rebuild).

Result
------

Run F's layout is the one that the clean rebuild repeats. By group, at the fast corner:

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14

   * - Group
     - Buffers before (E)
     - After (F)
     - Ends before
     - Ends after
   * - Scan shift hop
     - 4,729
     - 35
     - 3,220
     - 22
   * - Input port to register
     - 2,410
     - 2,550
     - 1,088
     - 1,104
   * - Pass-through
     - 1,479
     - 1,210
     - 577
     - 577
   * - Register to SRAM input
     - 967
     - 658
     - 815
     - 468
   * - Register to register
     - 614
     - 642
     - 239
     - 341
   * - Tile output to output port
     - 1
     - 3
     - 1
     - 3

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before (E, da60af8)
     - After (F)
   * - Hold buffers in the routed netlist
     - 10,087
     - 5,021
   * - Setup slack, sign-off, SS
     - +122.5 ps
     - +99.5 ps (``--only slack,electrical``)
   * - Hold slack, sign-off, FF
     - +8.0 ps
     - +7.5 ps
   * - Design area in the flow's final report
     - 51,153 um2
     - 50,819 um2

Power and the whole sign-off of this layout are in top_signoff (clean rebuild). The input ports and the
pass-through keep about 3,800 buffers: the budget's zero minimum delay against a derated 290 ps tree is the cause,
and the one attempt to clock their registers early (run C) cost more elsewhere than it saved. The repair still
pads most ends well past its 3 ps margin.
