Tile synthesis and placement
============================

The tile was taken through synthesis, floorplan, scan swap, slice placement, global placement, chain stitching
and detailed placement (``make place-tile``, 6 threads) at the slow corner with scan flops, clock gates, 5% OCV
and 30 ps of setup uncertainty, with ideal clocks. Three runs decided something.

Depth 8
-------

The first placement, at the planned skid depth of 8, gave +100.4 ps in one run and +58.8 ps in the next on the same
inputs. The worst path was the compound add of adder 1 (``u_add1.s2_aligned`` to ``s3_high_inc``, 940 ps of
logic and 90 ps of wire over 37 um, because the bit slices spread the carry chain along the column). Later
full reruns gave byte-identical netlists, so the cause of the difference was not found. No path failed, so
nothing in the RTL was changed for timing.

Depth 12
--------

With ``SKID_DEPTH`` = 12 the tile has 10,182 cells and 3,122 registers after synthesis. Its outline follows
from that at 60%: a core of 56.16 x 56.16 um and a die of 58.32 x 58.32 um. Placement reached 61.9%.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS
     - TNS
     - Hold WNS
   * - placed, ideal clocks
     - +78.3 ps
     - 0
     - +5.5 ps
   * - routed, the flow's final report
     - +42.2 ps
     - 0
     -
   * - routed, sign-off timing with a trial configuration, both corners
     - +42.4 ps (SS)
     -
     - +13.2 ps (FF)

The worst placed path runs from ``inject_load`` (350 ps budget) through the operand select into adder 0's first
stage (646 ps of logic, 21 gates). Every one of the 2,987 slice registers sits within 1 um of its scripted site
after placement and after routing. The four chains hold 780, 781, 780 and 781 flops, all on ``clk_core``. SLVT
cells are 1.7% of the routed tile.

Unknown bits in the equivalence proof
-------------------------------------

At a depth of 12 the skid buffer's 4-bit read pointer could address entries 12 to 15 of a 12-entry array. The
pointer never takes those codes, but the equivalence reference held an x there, and the proof came back
inconclusive after 19 minutes. The RTL now reads the head entry through a one-hot select over the 12 entries, so
no code reads past the array. The proofs of the synthesized, placed and routed netlists then passed in 17 s, 5 s
and 40 s with unknown reference bits left free, so any x that appears later makes the proof fail.

Checks seen to fail
-------------------

The floorplan check (``make check-floorplan-tile``) failed, as it must, on a placed database with one pin moved and
260 slice flops shifted by 90 um (three misses), on one with a scan link cut (chain 3 broken, 583 flops off their
chains) and on wiring placed on M6. The flow's own checks stopped the make on a constraint that names a port that
does not exist, on a missing output delay, on an overlapping cell and on a disconnected supply pin.

What was not checked
--------------------

The routed tile was judged only by a trial sign-off configuration that is not committed. A whole ``signoff
run`` of the tile has not been made yet.
