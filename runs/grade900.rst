Release 2.0: the 900 MHz grade
==============================

Both levels of the grade were built from the sources at 1.111 ns with the layout scripts of release 1.1 (the
plan, section The 900 MHz grade). Timing is at the slow corner (SS, 0.63 V, 100 C) for setup and the fast corner
(FF) for hold, with 5% OCV and 30 ps of setup uncertainty. "Flow" is the layout flow's final report, "flat" the
project's flat timing across the hierarchy, and "sign-off" the sign-off command's timing of each level.

.. image:: vred_900_final.png
   :alt: routed 900 MHz top, the floorplan of 1.1 with eight tiles in two rows and the SRAM band between them

The routed tile of the grade is in vred_tile_900_final.png.

Closure runs
------------

.. list-table::
   :header-rows: 1
   :widths: 8 8 30 18 18 18

   * - Run
     - Level
     - Change
     - Setup
     - Hold
     - Outcome
   * - T1
     - tile
     - the 1.1 tile at 1.111 ns, nothing else changed
     - flow +41.3 ps, sign-off +46.5 ps
     - flow +9.3 ps, sign-off +11.3 ps
     - whole sign-off: every check passed but record (no row yet); kept
   * - A1
     - top
     - the 1.1 RTL at 1.111 ns, on T1's views
     - flow +37.4 ps
     - flow +8.7 ps
     - timing met at the flow's report
   * - A2
     - top
     - the grade's patch, reset state held 7 cycles
     - flow +24.1 ps, flat +24.1 ps
     - flow +5.9 ps, flat +6.0 ps
     - own checks passed; the whole sign-off failed frozen (1,228 pins moved)
   * - A3
     - top
     - every signal pin at its 1.1 position
     - flow +7.4 ps, flat +7.4 ps
     - flow +7.7 ps, flat +7.7 ps
     - frozen passed (4 of 4)
   * - A4
     - top
     - reset state held 9 cycles
     - flow +57.6 ps, flat +41.3 ps, sign-off +65.4 ps
     - flow +9.7 ps, flat +7.5 ps, sign-off +9.5 ps
     - kept: record run, below

Run T1. The tile needed no lever beyond the period. Synthesis and the layout's repairs size the cones and pick
SLVT cells for the period that the constraints give, and the tile met 1.111 ns at its first layout with 1.9%
SLVT cells. The whole sign-off of this layout (``--record`` run, below) passed 28 checks.

Run A2. The first top of the grade met timing at the flow's report, and every own check passed, but its whole
sign-off failed the ``[frozen]`` check against the 1.1 top::

    FAIL  frozen       2 of 4 items passed, 329 s
            fail pins: 1228 changes: apb_paddr[0] (was M4 370.14 127.008 370.224 127.032, is M4 370.14 127.776 ...
            fail pin_order: 599 changes: ...

The 1.1 pin script gives each group of pins an edge and a span, and the io placer assigns the pins inside it from
the netlist, so a new netlist moves them. The grade's top now places every signal pin at its 1.1 position from a
table of the routed 1.1 DEF (flow/pin_table.py, flow/top_900/pins_1.1.tsv). An earlier start of the same
sign-off was killed by the machine's memory limit at 4.5 minutes, with four DRC draws run beside it.

Run A3. With the pins fixed, ``--only frozen,slack`` passed frozen. The flow's setup margin fell to +7.4 ps, as
the placement now starts from other pin positions. The same run's slack check was lost when the disk filled with
the folders of the DRC draws (2.2 GB each); the draws now keep only a list of their windows.

Run A4. The review of the plan found that 7 held cycles can end 10.0 ns after the rise of ``rst_core_n``, before a
read set up at the rise reaches the core (10.56 ns), and the patch now holds 9. The top was laid out again from
synthesis. Its placement came out differently, and setup rose to +57.6 ps at the flow's report and +65.4 ps at
sign-off. Flat setup (+41.3 ps) now equals the tile's own worst path at the flow's report.

Sign-off records
----------------

Both levels were signed off with ``--record`` on this layout, the tile first (runs/signoff.csv):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``vred_tile_900``
     - ``vred_900``
   * - Verdict
     - SIGNOFF PASS, 28 checks (record written)
     - 29 checks passed; levels failed (below); record written
   * - Setup slack, SS
     - +46.5 ps
     - +65.4 ps
   * - Hold slack, FF
     - +11.3 ps
     - +9.5 ps
   * - Port skew at SS (bound 55.6 ps at the top)
     - 8.0 ps
     - 39.2 ps (``u_intake.s1_mask[4]``), 34.1 ps at TT, 33.6 ps at FF
   * - Clock latency, SS
     - 192 ps
     - 438 ps
   * - Cells (size check)
     - 10,046 (ceiling 20,400)
     - 89,777 (ceiling 179,000)
   * - Power at TT, ``workload``
     - 5.03 mW
     - 257.2 mW, each tile at 5.03 mW and each SRAM with 4.5 mW added
   * - Static IR drop
     - 0.26% (share 1%)
     - 1.81% on VDD, 1.66% on VSS (share 2%)
   * - The tile's die is 36 windows of 9.72 um, and sign-off's deck checks all of them in every run: 0 markers beyond
the rules that stock blocks break too, in the record and the release runs.

The top's die is 38 x 19 = 722 windows of 9.743 x 9.862 um, and each run's deck checks a draw of 145 of them, a
fifth. The default draw is the same in every run (the record and the release run drew the same windows), and
``--seed N`` draws others. Each draw's clips are written before its deck runs, so 13 seeds were first started with
``--only drc``, stopped once their clips were written, and read with flow/drc_coverage.py (runs/drc900/probe_*).
Their draws overlap heavily: after the default draw, seeds 1 to 13 would add 89, 47, 38, 31, 20, 20, 16, 10, 12,
8, 3, 2 and 4 windows, so the union levels off at 445 of the 722. The full drc runs then took the seeds in that
order, each with its own folder, as far as time allowed. A probe and the full run of the same seed drew the same
windows (seed 1).

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 18 32

   * - Run
     - Windows
     - New
     - Checked in all
     - Deck
   * - default (record and release runs)
     - 145
     - 145
     - 145
     - 0 markers beyond stock rules
   * - ``--seed 1``
     - 145
     - 89
     - 234
     - 0, 2,377 s at 4 jobs
   * - ``--seed 2``
     - 145
     - 47
     - 281
     - 0, 1,966 s at 4 jobs
   * - ``--seed 3``
     - 145
     - 38
     - 319
     - 0, 1,089 s at 10 jobs
   * - ``--seed 4``
     - 145
     - 31
     - 350
     - 0, 1,730 s at 5 jobs
   * - ``--seed 5``
     - 145
     - 20
     - 370
     - 0, 1,960 s at 5 jobs
   * - ``--seed 6``
     - 145
     - 20
     - 390
     - 0, 1,298 s at 9 jobs
   * - ``--seed 7``
     - 145
     - 16
     - 406
     - 0, 1,166 s at 9 jobs

Every run passed its drc check with no marker outside the rules that stock blocks break too, on the layout of
the release (the same DEF, and a GDS that differs from the release run's only in the date fields of its records).
406 of the top's 722 windows were checked.

``make drc-coverage-900`` lists the union of the full runs' draws (runs/drc900/run_*) and every window that none
drew. The 316 windows that no run drew are unchecked:

- 184 lie wholly inside a tile or an SRAM with its outline. Each tile's windows are all checked by the tile's own
  sign-off, on the GDS that the top merges, and the SRAMs are black boxes with no layout, whose pins sign-off
  checks against their LEF.
- 132 hold some of the top's own rows: 122 of them lie partly over a tile or an SRAM, along their edges, and 10
  lie wholly in the rows.

The draw favours some windows over others (13 probed seeds reached only 445 windows), so further seeds add few
windows each, and the runs stopped at seed 7 for time: each took 18 to 40 minutes. Seeds 8 to 13 would have added
39 windows. The 132 windows with the top's own rows are an open item of release 2.0.
     - 0 markers beyond stock rules, 36 of 36 windows
     - 0 markers beyond stock rules, 145 of 722 windows (see DRC windows)
   * - Coverage, lines and branches
     - 100% and 100%
     - 99.4% and 99.7%
   * - Mutants caught, all and control
     - 93.3% and 90% (survivors 11, 22, 92, 93)
     - 93.3% and 85% (survivors 6, 17, 100, 108, 109)

The top's run read the tile's finished run for its levels check, and failed it::

    FAIL  levels       0 of 1 items passed, 0 s
            fail vred_tile: build/signoff/vred_tile_900/report.json says PASS, but changed since:
            build/g900/rtl/vred_apb.sv

The tile is tested through the top's bench, so the tile's run reads the whole RTL, and it was made before the
reset patch went from 7 to 9 held cycles. The tile's layout and figures did not change. The release run signs off
the tile first on the final sources.

The top's new survivor 6 leaves ``core_down_seen`` at 0, the APB side's flag for a core reset seen while a
register access is pending. With the held reset state the core answers such an access with ``apb_pslverr``
itself, so the flag now only covers accesses that the core answered before the reset and the APB side had not yet
completed, whose outcome the interface specification leaves open (error, value before, or value after). No test
was added for it.

The own checks on this layout (``make checks-900``) passed: flat setup +41.3 ps and hold +7.5 ps in both modes,
4 and 40 scan chains shift, every control output known after a power-up reset of 18 clk_core cycles, SLVT 1.9%
and 1.0%, utilization 59.3% and 54.4% as synthesized, channels 4.32 um, outline 2.00:1, slices 2,987 of 2,987 and
1,605 of 1,605, the reset bench 10 of 10 runs, and the self-test failed each check on its bad input.

Worst paths
-----------

From sign-off's timing reports of the record runs, the worst path of each level in functional mode:

.. list-table::
   :header-rows: 1
   :widths: 10 8 26 26 10 20

   * - Level
     - Check
     - Start
     - End
     - Slack
     - Dominant stage
   * - tile
     - setup, SS
     - ``inject_ctl`` (input port)
     - ``u_add0.s1_small[8]``
     - +46.5 ps
     - the port's 350 ps input budget, then the first stage's exponent compare and shift select (about 630 ps
       in 21 gates, 17 of them SLVT)
   * - tile
     - hold, FF
     - ``scan_in[0]`` (input port)
     - ``hop_flags[0]`` (scan input)
     - +11.3 ps
     - the port's zero minimum delay at the registers' mean clock arrival, against a capture clock 16 ps later;
       one 27 ps hold buffer carries it
   * - top
     - setup, SS
     - ``res_ready`` (input port)
     - ``u_result.count[3]``
     - +65.4 ps
     - the port's 500 ps input budget, then the result counter's three full adders (176 ps) and its input gating
   * - top
     - hold, FF
     - ``u_sched.u_tree.insert_tag[1]``
     - ``u_intake.g_column[1].stage_data[308]`` (scan input)
     - +9.5 ps
     - a scan hop with no buffer (25 ps clock to output), whose capture clock arrives 39 ps after the launch,
       less 39 ps of common clock path

The tile's setup path is the one of 1.1 (+42.4 ps at 1.25 ns). The top's worst setup path at 1.1 was also the
result port into the result counter (+99.5 ps); at 1.111 ns the repairs kept it at +65.4 ps.

Power and IR drop
-----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.1 (800 MHz)
     - 2.0 (900 MHz)
   * - Tile power at TT
     - 4.55 mW
     - 5.03 mW
   * - Top power at TT
     - 228.1 mW (SRAMs with 4 mW added)
     - 257.2 mW (SRAMs with 4.5 mW added)
   * - Tile IR drop
     - 0.20%
     - 0.26%
   * - Top IR drop, VDD and VSS
     - 1.60% and 1.48%
     - 1.81% and 1.66%
   * - Worst drop point
     - east SRAM
     - ``u_lane_ram9`` (VDD, 12.7 mV) and ``u_lane_ram7`` (VSS, 11.6 mV)

Power rises by 12.7%, close to the ratio of the clocks (12.5%). The macros take 211 mW of it: the eight tiles at
5.03 mW and the 18 SRAMs at about 9.5 mW each, their Liberty power with 4.5 mW added. The top's drop
rises in proportion and stays within its share, with the grid of 1.1 and the M8 and M9 straps unchanged. Tile and
top together are at most 2.07% of the 3% per rail. Power and drop rest on the SRAMs' typical-only view and are
estimates.

DRC windows
-----------

DRC
