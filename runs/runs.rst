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

Testbench and mutant runs are recorded in bench_and_mutants, and the first synthesis counts in first_synthesis.
