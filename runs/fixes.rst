Releases 1.2 and 2.1: seed timing and the CTRL copy after a core reset
======================================================================

Releases 1.1 and 2.0 missed two rules at their ports. The RTL fixes are in fixes/ and apply to both grades, and
each grade got a new top from the sources in the outline and pins of 1.1 (the plan, section Releases 1.2 and
2.1). Both tiles are unchanged.

Seed in the first beat's cycle
------------------------------

The locked testbench's lone run now also sends the seed in the cycle of the first beat. On the 2.0 RTL it read::

    lone 1-beat reduction, seed with the first beat: res_valid 81 cycles after it (excess 9)
    lone 2-beat reduction, seed with the first beat: res_valid 153 cycles after it (excess 9)
    lone 3-beat reduction, seed with the first beat: res_valid 225 cycles after it (excess 9)
    FIGURE lone_latency_excess_cycles 9

against the specification's 72n + 8. The seed's write decision and the beat's link fell in one cycle, before the
seeded flag was set, so the link could not start the reduction and the seed write put the tag on the ready list,
whose registered push and head cost two cycles. The fix lets that link start the reduction and takes the seed
from the park write register, since the SRAM is written in the cycle in which the take would read it. On both
mended grades the same run reads 79, 151 and 223 cycles (excess 7), as with the seed ahead.

CTRL written during a core reset
--------------------------------

The reset testbench's new ``ctrl_in_reset`` writes CTRL inside a core reset of 40 pclk cycles, at 8 pclk phases
and on pclk edges 2, 20, 39 and 40 of the reset. On the 1.1 RTL at 1.25 ns and the 2.0 RTL at both periods, 48 of
its 64 cases failed. With ``ENABLE`` written 0 the ports opened 5.9 ns (5.2 ns at 1.111 ns) after the rise and
stayed open for 23 to 29 clk_core cycles, and beats and seeds were taken. With ``ENABLE`` written 1 they opened
34.1 to 38.4 ns after the rise, against 30 ns. Writes on edge 2 passed, since they came before the APB side had
started its push for the core's fresh copy.

The push of the value from before the write waited through the reset and was taken at the release, and the write
only set the pending flag, whose push followed after a second handshake. A first fix had the core ask for its copy
after the release and take only a push started in answer to the ask. It passed the test, but the ports opened
24.1 to 28.4 ns after the rise in simulation, and a metastable cycle at the ask's synchronizer would take that past
30 ns. It was dropped for the fix in the release: a CTRL write that completes while a push is unacknowledged
withdraws it for one pclk cycle and raises it again with the new value.

==========================  =====================  ===================  ===================
``ctrl_in_reset``           1.1 / 2.0              first fix (ask)      fix in 1.2 / 2.1
==========================  =====================  ===================  ===================
cases passed                16 of 64               64 of 64             64 of 64
ports open, ENABLE 1        5.2 to 38.4 ns         24.1 to 28.4 ns      5.2 to 9.6 ns
ports with ENABLE 0         open 23 to 29 cycles   closed               closed
==========================  =====================  ===================  ===================

The rest of the reset testbench passes on both grades: every test on the 2.1 RTL at 1.25 and 1.111 ns, and every
test but the 2-cycle ``reset_sweep`` on the 1.2 RTL at 1.25 ns. That sweep fails on 1.2 as on 1.1, with the same
10 errors (a read set up in a 2-cycle reset that the APB side does not see returns data without an error), which
the plan allows for the 800 MHz grade.

Layout
------

Each grade got a new top from the sources with its own layout scripts and the pin table of 1.1 (flow/top_800,
flow/top_900); the tiles are those of 1.1 and 2.0, whose sign-off figures came out as before. The first layouts
were made on the first fix of the CTRL copy, and sign-off's electrical check found one pin over the slew limit at
each (``load_slew18422/A`` 0.322 ns at 800 MHz, ``load_slew17331/A`` 0.349 ns at 900 MHz, against 0.32 ns). The
layouts on the fix in the release had none, and an early run passed frozen, crossings, electrical and slack at both
tops.

The first whole sign-off of the 800 MHz top then failed one check::

    FAIL  clocks       15 of 16 items passed, 4224 s
            fail port_skew/func/SS/clk_core: 0.077273 ns (at most 0.0625), u_intake.s1_mask[9]$_DFF_P_/CLK at 0.4895, mean 0.4122; 3 of 1795 port registers over
    SIGNOFF FAIL vred (not signed off): 29 passed; failed: clocks

The placer had put ``u_intake.s1_mask[2]``, ``[3]`` and ``[9]``, whose ports are on the west edge, 250 to 350 um
east, on leaves of a branch that the tree reaches about 75 ps after the west ones. A one-off copy of the own flat timing
script that also listed each port register against their mean (not kept in the project) read the same three at
+71.0 to +76.6 ps, and the 900 MHz
top's ``u_seed.s1_tag[2]`` at +62.9 ps against its bound of 55.6 ps. The tree's arrivals there fall into an early
and a late group with little between, so no register could move by only a few ps.

The fix is a last step of the top's final stage (flow/top/port_clock.tcl, run by the ECO stage's script): each port
register more than the bound less 12 ps past the mean goes to the latest leaf within 20 um inside that limit, and
each load of its outputs left with less than 8 ps of hold gets one HB4xp67 for every 30 ps short. A first try
with a reach of 40 um and no delay cells moved ``u_seed.s1_tag[2]`` 46 ps earlier, and the flat run's hold fell to
-32.5 ps on its scan load. The step in the release:

==============================  ==========================  ==========================
Step                            800 MHz top                 900 MHz top
==============================  ==========================  ==========================
registers moved                 s1_mask[2], [3], [9]        u_seed.s1_tag[2]
delay cells                     5 (three scan loads)        2 (one scan load)
worst port register, flat       +76.6 to +17.7 ps           +62.9 to +43.8 ps
sign-off setup, hold            +92.2 ps, +8.1 ps           +66.1 ps, +7.0 ps
==============================  ==========================  ==========================

The own flat run also reads -0.7 ps of hold at the fast corner on ``op_tag[0]`` to ``u_intake.s1_tag[0]`` at
900 MHz, on the layout before the step as after it. Sign-off reads +7.4 ps on the same path: its launch reference
arrives at 268.8 ps, the flat run's at 256.4 ps. A new 2.1 top from mended constraints repairs that miss (next
section).

Sign-off
--------

Every level had a whole run with ``--record`` on this machine, at 11 jobs, each step of ``make signoff`` run on its
own: ``make releases`` (the 1.0 and 1.1 netlists matched runs/releases.sha256), the layouts, and then::

    SIGNOFF PASS vred_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS vred_tile_900: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS vred_900: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS vred: 30 passed; not applicable: antenna, rebuilt, faults, record

The tiles' runs read the same layouts as 1.1 and 2.0 with the new RTL in their bench. The tops' runs are those of
the layouts with the port clock step; the 800 MHz top's earlier whole run is the one that failed port skew above.

====================================  ======================  ======================
Figure                                1.2 top (800 MHz)       2.1 top (900 MHz)
====================================  ======================  ======================
setup, hold                           +92.2 ps, +8.1 ps       +66.1 ps, +7.0 ps
port skew at SS (bound)               20.6 ps (62.5)          37.3 ps (55.6)
IR drop VDD, VSS                      1.62%, 1.48%            1.79%, 1.66%
power at TT                           230.9 mW                254.9 mW
coverage lines, branches              99.4%, 99.7%            99.4%, 99.7%
mutants all, control                  96.7%, 85%              93.3%, 85%
====================================  ======================  ======================

The own checks beside the top runs (``make checks-800``, ``make checks-900``) passed but for the 900 MHz top's flat
hold (above): scan shift through all 4 and 40 chains, outputs known after the power-up reset, SLVT, utilization,
channels, outline and slices, and the self-test failed each check on its bad input. The reset bench passed on both
grades.

Not checked: the DRC windows beyond the default draw of each top (145 of 722), and ``--seed 1`` on the 800 MHz top
only before the port clock step; no run with the release bars.

The budgets' reference at 900 MHz
---------------------------------

The integration notes (Port timing) count every port budget from the mean clock arrival at the registers, the
tiles' among them. The 2.1 top above missed the own flat check by 0.7 ps of hold at FF. A probe on that layout (a
laypnr session at FF in func mode, 4 threads, not kept in the project) read the two references of the clk_core
budgets:

=================================================  ==============================  ==============================
Reading                                            Registers in the mean           Mean clock arrival, FF
=================================================  ==============================  ==============================
flat (own check), tiles as netlists                top, tiles and SRAMs            275.6 ps
as the layout and sign-off read it, tiles as       the top's own 28,448            286.4 ps
timing views (``at_mean_arrival``)
=================================================  ==============================  ==============================

The helper's ``at_mean_arrival`` leaves out the registers of a block read by its timing view, so the layout and
sign-off counted the budgets from a reference about 11 ps later than the definition, and the layout's hold repair
left the input paths short by as much. The departure was in the constraints, not in the layout. The 900 MHz
constraints now take the tiles' registers into the mean where the tiles are read by their views: each at the
arrival at its tile's clock pin plus the tile's mean insertion from that pin, from a table per corner that
``make tile-clock-900`` measures on the routed tile (flow/tile/clock_insertion.tcl; 106.4 to 127.3 ps at FF for
0 to 100 ps of slew at the pin). The least input delay and the greatest output delay of every clk_core port move
by the reference register's lead over that mean; read flat the lead is 0, so the own check keeps its reference and
its bars. The 800 MHz constraints are unchanged.

The repair is a new run of the 2.1 top from synthesis, not an ECO: the reference reaches every clk_core port, and
the layout's own hold repair after the clock tree and after routing then works against it on all 1,794 port
registers, where an ECO would have padded the paths that the flat check happened to show. On this machine the
levels had to be rebuilt in any case, and the top took about 12 minutes at 8 threads. ``make final-900
THREADS=8`` (a942498, and again at e5e6b33 with the same routed netlist and DEF) gave the same synthesized netlist
size (90,327 cells). The port clock step moved ``u_seed.s1_tag[2]`` from 57.2 to about 16.0 ps over the mean of
the port registers and added two delay cells on the scan input of ``u_feed1.mask_bits[24]``.

The lead as each reading took it on the new top:

==============================  ============  ============  ============
Figure                          SS            TT            FF
==============================  ============  ============  ============
mean of all registers, flat     433.7 ps                    274.0 ps
mean of all, sign-off reading   432.8 ps      332.3 ps      274.7 ps
lead of the reference pin       14.3 ps       13.2 ps       12.7 ps
==============================  ============  ============  ============

The flat figures are those of ``make checks-900``; the others are printed by the constraints in sign-off's timing
sessions of the whole run below. The own check's new comparison holds each tile's insertion, read flat from the
first cell inside the tile, to the table: all eight tiles agree within 0.3 ps at SS and FF. The hand-off
constraints (``make views-900``) carry the lead of their two-corner session, 14.7 ps, as numbers.

==================================  ==========================  ==========================
Figure, 2.1 top                     before (9d14b14)            after (e5e6b33)
==================================  ==========================  ==========================
own flat hold, FF, both modes       -0.7 ps                     +7.6 ps
``op_tag[0]`` to ``s1_tag[0]``,     -0.7 ps                     +26.1 ps
flat hold at FF
own flat setup, SS                  +41.3 ps                    +36.6 ps
sign-off setup, hold                +66.1 ps, +7.0 ps           +51.6 ps, +7.3 ps
port skew SS, TT, FF (bound 55.6)   37.3, 27.8, 22.9 ps         31.8, 22.6, 18.0 ps
IR drop VDD, VSS                    1.79%, 1.66%                1.79%, 1.66%
power at TT                         254.9 mW                    255.0 mW
SLVT share of the top (own check)   3.4%                        1.8%
==================================  ==========================  ==========================

Sign-off of the new top, at e5e6b33 with 11 jobs and ``--record``, after the tile's run on the same machine::

    SIGNOFF PASS vred_tile_900: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS vred_900: 30 passed; not applicable: antenna, rebuilt, faults, record

The top's whole run took 172 minutes, 10,294 s of it in the constraint checks' sessions at SS (exceptions, clocks,
constrained and sdc, which end together). ``make -k checks-900`` ran beside it and passed: flat timing in both
modes, the tile comparison above, scan shift through all 4 and 40 chains, outputs known after the power-up
reset, SLVT, utilization, channels, outline and slices, the self-test (which now also fails the tile comparison
on a bar of -1 ps), and the reset bench. The DRC deck ran on the default draw of 145 of the top's 722 windows
with no marker outside the rules that stock blocks break too; the others were not checked.

