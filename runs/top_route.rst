Top: clock tree, routing and GDS
================================

The top was taken from its placement to a merged GDS in a series of runs on 20 December, first on the trial
netlist (RTL of e8f5ef2 and the scheduler of 02:13) and then on the RTL after the reset and scheduler changes
(692bf96, 8fd33c2). Each run took 7 to 15 minutes from synthesis to GDS at 6 to 8 threads. Timing is the flow's
own report at the slow corner; sign-off figures are in top_signoff.

Clock tree
----------

The trial tree of the placed top had a latency of 256 to 476 ps and 18,324 hold buffers. Its 220 ps of reported
skew is the clock gates' earlier arrival: a tree limited to 25 ps kept the registers within 15 ps of each other
(the timer put them 92 ps apart with derates) and still took 18,221 hold buffers. A hold report of that tree at
the fast corner, before repair, named the cause::

    u_intake.s1_data[327]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  335.04  282.16  -52.88 (VIOLATED)
    ...
    neg 2151  0-5 912  5-10 2385  10-20 9036  >20 15664     (endpoints by hold slack, ps)

1,024 of the 2,151 misses are the intake's input registers and 576 the pass-through's: an input with no minimum
delay against the mean clock arrival pays the derates of a 300 ps tree. Most of the rest were scan hops within
10 to 20 ps, which the tile's 20 ps margin, copied to the top, had the repair pad.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Tree
     - Latency (SS)
     - Hold endpoints
     - Hold buffers
   * - stock, 20 ps margin (trial)
     - 256 to 476 ps
     - 12,567
     - 18,324
   * - 25 ps skew limit, 20 ps margin
     - 294 to 513 ps
     - 12,496
     - 18,221
   * - BUFx4f to BUFx24 tree, 8 ps margin
     - 220 to 443 ps
     - 3,765
     - 8,705
   * - the same, delay cells (HB1xp67 to HB4xp67) free for hold
     - 220 to 443 ps
     - 3,375
     - 5,313

Crosstalk buffering
-------------------

With that tree, repair after global routing inserted 24,350 buffers in 21,901 nets (``Found 14096 net(s) into or
over blocks that need sharper edges``), and the overflow rose from 972 to 25,763. The layout tool buffers nets
over hardened blocks against crosstalk unless told not to; the flow's variable for it had no effect, and the
setting in the database did (5 buffers in a test session). tools/layout.tcl now sets it in the floorplan stage.
After that, repair at global routing inserted 40 to 53 buffers.

Park SRAM pins
--------------

The first routed top ended with 360 markers after four rounds of the router (``360 violations are left after 4
rounds; this layout does not close``), 342 of them on M4 at x = 47.1 um, the pin edge of park SRAM A::

    violation type: Lef58EolKeepOut
        srcs: net:_028665_ net:VSS
        bbox = (47.1900, 77.7600) - (47.2090, 77.7600) on Layer M4

The SRAM's pins are 24 nm squares at its edge, in line with its M4 supply bars 24 nm further in, so they can be
reached only along M4 from outside or from M5 above. One tie cell for each of the 64 write-mask pins did not cause
it (merging them left 343 markers). Turning the park SRAMs to face each other across their own channel moved the
markers to park SRAM B (273). The lane SRAMs, which route clean, all stand with their edge 18 nm (upright) or 36 nm
(mirrored) past an M5 track; park SRAM A stood 42 nm past one, 6 nm short of the next. With the park SRAMs placed
on the lane SRAMs' offsets (flow/top/macros.tcl), the router ended with no marker.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Run
     - Router markers
     - Setup (flow)
     - Hold misses
     - Overflow (final global route)
   * - trial 1: crosstalk buffering off
     - 360
     - not reached
     - not reached
     - 1,465
   * - trial 2: one tie per write mask
     - 343
     - not reached
     - not reached
     - 1,472
   * - trial 3: park SRAMs facing
     - 273
     - not reached
     - not reached
     - not read
   * - trial 4: park SRAMs on the track offsets
     - 0
     - +75.4 ps
     - 0
     - 1,444
   * - reset and scheduler RTL (692bf96, 8fd33c2)
     - 0
     - +117.2 ps
     - 0
     - not read

The overflow figures count tracks over the router's adjusted capacity; the router reports that every such edge
still has free tracks, and detailed routing closed.

First timing of the routed top
------------------------------

Sign-off's timing of trial 4 (--only slack and others, stopped before its end) read func setup +91.4 ps at SS, func
hold +9.7 ps at FF, and one shift-mode hold miss of 59 ps at SS from ``scan_in[32]`` to the first register of its
chain. The functional constraints had declared the scan ports false paths in full, so the flow never repaired
their hold; they now release setup only (constraints/vred.func.sdc).

The layout with that change and the new RTL went through sign-off's layout checks (``--only`` placement, size,
structure, lvs, crossings, grid, electrical, parasitics, corners, slack, constrained, exceptions, clocks, sdc, ir,
routing, equiv). Setup passed at +174.0 ps (SS) and equivalence, LVS, routing, the grid and IR passed. It failed
on three items::

    fail slew/func/SS: 1 pins over; worst hold24614/Y 0.3236 ns (at most 0.32)
    fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[39]
    fail hold/func/FF: -0.000229 ns (at least 0), ld_in_data[296] to u_ldpass.out_data[296]$_DFF_P_/D

and on 26 unread APB write-data bits (listed since, with the interface's reason). The flow's own report had seen
one slew miss and no hold miss. The routed top is now repaired on extracted wires before fill (3 ps of hold
margin, 5% of slew margin; tools/post_route.tcl), and the scan stitch gives each ``scan_out`` port a buffer,
since it runs after the ports' buffers are placed. The next layout (9c7540c) had setup +99.6 ps in the flow's
report and no hold, slew or capacitance miss there.

Open
----

- Repair after global routing pads about 5,000 endpoints again that sit a fraction of a picosecond under the 8 ps
  margin, which costs 4,700 to 5,900 buffers and was not cured in these runs.
- The write-mask tie merge is undone by the later repairs, which give a block's pins ties of their own; it is kept
  in the flow since it does no harm, and did not decide the route.
