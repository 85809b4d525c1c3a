Runs
====

Every run that decided something, in order. Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 30 ps
of setup uncertainty, with ideal clocks up to placement. Hold is the worst hold slack of the same run (fast corner
where the run was routed). Overflow is the global router's total. Cells exclude taps and fill.

.. list-table::
   :header-rows: 1
   :widths: 14 9 11 9 9 9 9 7 13 10

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - tile depth 8
     - tile
     - placed
     - +58.8 ps
     - 0
     - +15.7 ps
     - not run
     - not run
     - 9,936 cells
     - tile_placement
   * - tile depth 12
     - tile
     - routed
     - +42.2 ps
     - 0
     - +13.2 ps
     - 0
     - 0 (router)
     - 12,269 cells, 58.32 x 58.32 um
     - tile_placement
   * - tile sign-off
     - tile
     - routed, signed off in part
     - +42.4 ps
     - 0
     - +13.2 ps
     - 0
     - 0
     - 12,269 cells, 58.32 x 58.32 um
     - tile_signoff
   * - top first placement
     - top
     - placed
     - -199.3 ps
     - -455.8 ps
     - not read
     - 1,620
     - not run
     - 107,713 cells synthesized
     - top_placement
   * - top, slices at the pins
     - top
     - placed
     - -30.2 ps
     - -712 ps
     - +19.8 ps
     - not run
     - not run
     - 107,713 cells synthesized
     - top_placement
   * - top, store of 50
     - top
     - placed
     - -6.4 ps
     - -75 ps
     - +19.9 ps
     - 972
     - not run
     - 107,629 cells synthesized, 377.57 x 190.62 um
     - top_placement
   * - top, clock-gated scheduler
     - top
     - placed
     - +72.1 ps
     - 0
     - +19.9 ps
     - 1,511
     - not run
     - 88,012 cells synthesized, 370.22 x 187.38 um
     - top_placement
   * - tile rebuilt from the committed files
     - tile
     - routed, GDS
     - +42.2 ps
     - 0
     - +13.2 ps
     - 0
     - 0 (router)
     - 12,269 cells, 58.32 x 58.32 um
     - tile_signoff
   * - top trial 1: wide tree, 8 ps hold margin, crosstalk cures off
     - top
     - routed
     - not read
     - not read
     - not read
     - 1,465
     - 360
     - trial netlist
     - top_route
   * - top trial 2: one tie per write mask
     - top
     - routed
     - not read
     - not read
     - not read
     - 1,472
     - 343
     - trial netlist
     - top_route
   * - top trial 3: park SRAMs facing
     - top
     - routed
     - not read
     - not read
     - not read
     - not read
     - 273
     - working RTL
     - top_route
   * - top trial 4: park SRAMs on the M5 track offsets
     - top
     - GDS
     - +75.4 ps
     - 0
     - 0 misses
     - 1,444
     - 0
     - working RTL
     - top_route
   * - top, reset and scheduler RTL (8fd33c2)
     - top
     - GDS
     - +117.2 ps
     - 0
     - 0 misses
     - not read
     - 0
     - 88,414 cells synthesized
     - top_route
   * - top trial 4, sign-off's timing (stopped before its end)
     - top
     - GDS, sign-off in part
     - +91.4 ps (SS)
     - 0
     - -59 ps (shift, SS)
     - 1,444
     - 0
     - working RTL
     - top_route
   * - top with the scan ports' hold kept, sign-off's layout checks
     - top
     - GDS, sign-off in part
     - +174.0 ps (SS)
     - 0
     - -0.2 ps (FF)
     - 1,563
     - 0 (router, routing check)
     - 88,268 cells of its own
     - top_route
   * - top, repair on extracted wires, scan output buffers (9c7540c)
     - top
     - GDS
     - +99.6 ps
     - 0
     - 0 misses
     - not read
     - 0 (router)
     - 370.22 x 187.38 um
     - top_signoff
   * - tile, second whole sign-off (a3ffd69)
     - tile
     - signed off in part (gatesim failed)
     - +42.4 ps
     - 0
     - +13.2 ps
     - 0
     - 0
     - 12,269 cells, 58.32 x 58.32 um
     - tile_signoff
   * - top, whole sign-off stopped after two hours, then the rest on its own (fafeefb)
     - top
     - GDS, signed off in part
     - +103.4 ps
     - 0
     - +8.9 ps
     - not read
     - router 0, deck not finished
     - 88,268 cells of its own, 370.22 x 187.38 um
     - top_signoff

   * - tile, third whole sign-off, rebuilt on a new machine (068d19d)
     - tile
     - signed off (SIGNOFF PASS)
     - +42.4 ps
     - 0
     - +13.2 ps
     - 0
     - 0
     - 12,269 cells, 58.32 x 58.32 um
     - tile_signoff
   * - top run A: first complete whole sign-off, layout of 9c7540c rebuilt (068d19d)
     - top
     - GDS, whole run (failed ir, rtl)
     - +103.4 ps
     - 0
     - +8.9 ps
     - not read
     - 0 (145 of 722 windows)
     - 88,268 cells of its own, 370.22 x 187.38 um
     - top_signoff
   * - top run B: M5 straps over the SRAMs every 0.96 um (d41a3a7)
     - top
     - GDS, whole run stopped after rtl failed
     - +49.6 ps
     - 0
     - +8.8 ps
     - 1,454
     - 0 (145 of 722 windows)
     - 88,268 cells of its own
     - top_signoff
   * - top run C: packed level buffers (b57ac2b)
     - top
     - GDS, whole run stopped after electrical failed
     - +13.3 ps (flat, own check)
     - 0
     - +7.7 ps (flat)
     - 2,658
     - 0 (router)
     - 88,268 cells of its own
     - top_signoff
   * - top trial D: 20% slew margin in the placement's repair
     - top
     - GDS, not signed off
     - +92.8 ps (flow)
     - 0
     - not read
     - 2,977
     - 0 (router)
     - 680 scan enable pins over the slew limit
     - top_signoff
   * - top run E: fanout limit 32, port buffers kept (da60af8)
     - top
     - GDS, whole run (size pending; levels passed on its own after the tile's rerun)
     - +122.5 ps
     - 0
     - +8.0 ps
     - 2,072
     - 0 (145 of 722 windows, 145 more with --seed 2)
     - 89,055 cells of its own, 370.22 x 187.38 um
     - top_signoff
   * - top hold A: chains in tree order (from da60af8)
     - top
     - GDS
     - +44.3 ps (flow)
     - 0
     - not read
     - not read
     - 0 (router)
     - 6,242 hold buffers
     - top_hold
   * - top hold B: A with a 3 ps hold margin
     - top
     - GDS, --only slack,electrical
     - +119.2 ps
     - 0
     - +7.2 ps
     - 2,102
     - 0 (router); 2 pins over the slew limit
     - 5,080 hold buffers, 50,777 um2
     - top_hold
   * - top hold C: B with input registers clocked early (dropped)
     - top
     - GDS
     - +122.0 ps (flow)
     - 0
     - +6.5 ps (flow)
     - 2,513
     - 0 (router)
     - 5,234 hold buffers, 50,847 um2
     - top_hold
   * - top hold D: B with SRAM write clocks early
     - top
     - GDS, --only slack,electrical
     - +65.3 ps
     - 0
     - +4.6 ps
     - not read
     - 0 (router); 2 pins over the slew limit
     - 5,580 hold buffers
     - top_hold
   * - top hold E2: D with hold repaired after global routing only (dropped)
     - top
     - GDS
     - +104.0 ps (flow)
     - 0
     - -2.0 ps (flow)
     - 2,467
     - 0 (router)
     - 5,718 hold buffers, 50,854 um2
     - top_hold
   * - top hold F: D with the scan_mode tree buffered and kept (f1c9e7d)
     - top
     - GDS, --only slack,electrical
     - +99.5 ps
     - 0
     - +7.5 ps
     - 2,105
     - 0 (router)
     - 5,021 hold buffers, 50,819 um2
     - top_hold
   * - top hold G: F with a buffer for each SRAM write clock (dropped)
     - top
     - GDS
     - +52.2 ps (flow)
     - 0
     - +6.3 ps (flow)
     - not read
     - 0 (router)
     - 5,875 hold buffers
     - top_hold
   * - tile clean rebuild (3ffc79a)
     - tile
     - GDS, whole run, SIGNOFF PASS
     - +42.4 ps
     - 0
     - +13.2 ps
     - 0
     - 0
     - 10,177 cells, 58.32 x 58.32 um
     - tile_signoff
   * - top clean rebuild (3ffc79a)
     - top
     - GDS, whole run, SIGNOFF PASS
     - +99.5 ps
     - 0
     - +7.5 ps
     - 2,105
     - 0 (145 of 722 windows)
     - 89,055 cells of its own, 370.22 x 187.38 um
     - top_signoff
   * - tile release 1.0 (42c05ce, --release)
     - tile
     - GDS, whole run with the release bars, SIGNOFF PASS
     - +42.4 ps
     - 0
     - +13.2 ps
     - 0
     - 0
     - 10,177 cells, 58.32 x 58.32 um
     - release
   * - top release 1.0 (42c05ce, --release)
     - top
     - GDS, whole run with the release bars, SIGNOFF PASS
     - +99.5 ps
     - 0
     - +7.5 ps
     - 2,105
     - 0 (145 of 722 windows, 145 more with --seed 3)
     - 89,055 cells of its own, 370.22 x 187.38 um
     - release
   * - top ECO 1.1 first layout (0ea6cda, frozen and goals)
     - top
     - ECO routed, GDS
     - not run
     - not run
     - not run
     - not reported
     - 0 (router)
     - 5 cells in, 5 out, 24 nets; goal on nets failed (24 of 19)
     - eco
   * - top ECO 1.1, logic, timing and layout groups (0ea6cda)
     - top
     - ECO routed, GDS
     - +99.5 ps
     - 0
     - +7.5 ps
     - not reported
     - not run
     - power and IR failed (the 1.0 bench waits for ports that 1.1 keeps closed); stopped before the constraint audit ended
     - eco
   * - tile, clean run of 1.1 (9c5b118)
     - tile
     - GDS, whole run, SIGNOFF PASS
     - +42.4 ps
     - 0
     - +13.2 ps
     - 0
     - 0
     - 10,177 cells, 58.32 x 58.32 um
     - release
   * - top ECO, clean run of 1.1 (9c5b118)
     - top
     - ECO GDS, whole run, SIGNOFF PASS
     - +99.5 ps
     - 0
     - +7.5 ps
     - not reported
     - 0 (145 of 722 windows, 290 more with --seed 4 and 5)
     - 89,750 cells synthesized, 370.22 x 187.38 um
     - release, eco
   * - 900 MHz tile T1 (b23a82e)
     - tile
     - GDS, whole run, record
     - +46.5 ps
     - 0
     - +11.3 ps
     - 0
     - 0 (36 of 36 windows)
     - 10,046 cells, 58.32 x 58.32 um
     - grade900
   * - 900 MHz top A2, grade patch of 7 cycles (b23a82e)
     - top
     - GDS, whole run
     - +24.1 ps (flow)
     - 0
     - +5.9 ps (flow)
     - 0
     - not reached
     - frozen failed: 1,228 pins moved
     - grade900
   * - 900 MHz top A3, pins of 1.1 (9484c1f)
     - top
     - GDS, frozen and slack
     - +7.4 ps (flow)
     - 0
     - +7.7 ps (flow)
     - 0
     - not run
     - frozen passed
     - grade900
   * - 900 MHz top A4, held 9 cycles (aadf04e)
     - top
     - GDS, whole run, record
     - +65.4 ps
     - 0
     - +9.5 ps
     - 0
     - 0 (145 of 722 windows)
     - 89,777 cells synthesized, 370.22 x 187.38 um; levels failed (tile run older than the patch)
     - grade900
   * - 1.2 tile, the 1.1 tile on the 1.2 RTL (599f3ad)
     - tile
     - GDS, whole run, record
     - +42.4 ps
     - 0
     - +13.2 ps
     - 0
     - 0
     - 10,182 cells synthesized; SIGNOFF PASS
     - fixes
   * - 1.2 top B, fixes of the release (599f3ad)
     - top
     - GDS, whole run, record
     - +92.2 ps
     - 0
     - +8.1 ps
     - 0
     - 0 (145 of 722 windows, 145 more with seed 1)
     - 89,967 cells synthesized; clocks failed, port skew 77.3 ps of 62.5
     - fixes
   * - 2.1 tile, the 2.0 tile on the 2.1 RTL (e6ccdfd)
     - tile
     - GDS, whole run, record
     - +46.5 ps
     - 0
     - +11.3 ps
     - 0
     - 0
     - 10,046 cells synthesized; SIGNOFF PASS
     - fixes
   * - 2.1 top C, port clock step (9d14b14)
     - top
     - GDS, whole run, record
     - +66.1 ps
     - 0
     - +7.0 ps
     - 0
     - 0 (145 of 722 windows)
     - 90,327 cells synthesized; SIGNOFF PASS, port skew 37.3 ps
     - fixes
   * - 2.1 top D, budgets count the tiles' registers (e5e6b33)
     - top
     - GDS, whole run, record
     - +51.6 ps
     - 0
     - +7.3 ps
     - 0
     - 0 (145 of 722 windows)
     - 90,327 cells synthesized; SIGNOFF PASS, port skew 31.8 ps; own flat hold +7.6 ps
     - fixes
   * - 1.2 top C, port clock step (81f78d1)
     - top
     - GDS, whole run, record
     - +92.2 ps
     - 0
     - +8.1 ps
     - 0
     - 0 (145 of 722 windows)
     - 89,967 cells synthesized; SIGNOFF PASS, port skew 20.6 ps
     - fixes

Testbench and mutant runs are recorded in bench_and_mutants and seed_bound, and the first synthesis counts in
first_synthesis. The 1.1 testbench is recorded in eco_bench, the runs of the 900 MHz grade in grade900, and those of releases 1.2
and 2.1 in fixes.
