Release 1.1 ECO
===============

Release 1.1 makes ``CTRL.ENABLE`` reset to 0 and copies that value to the core after an APB reset, so that the
ports stay closed until software enables them, and ID reads 0x5652_0101 (the interface specification, section
Releases). It is a functional ECO on the routed top of release 1.0. The plan, section Release 1.1, says how it is
built. The tile does not change.

The netlist change
------------------

The RTL patch changes two reset values in the APB side's control flops (``ctrl_enable`` to 0, ``cfg_pending`` to
1) and the last bit of the ID constant. Synthesis of the patched copy gives a netlist of 89,776 cells, against 89,543
for 1.0, with every register name unchanged, so the netlists cannot be compared gate by gate. ``eco/plan.py``
compares their functions instead (``make eco-plan``, report in build/eco/plan/report.txt)::

    sinks compared: 35039
    sinks changed: 3
    changed: u_apb.cfg_pending$_DFF_P_/D
    changed: u_apb.ctrl_enable$_DFF_P_/D
    changed: u_apb.read_data[0]$_SDFF_PP0_/D
    nets with changed pins: 14 kept, 5 new, 5 removed, 24 in all

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Cell
     - Gate
     - Drives
   * - ``eco_cell_0``
     - ``OAI21x1``
     - the next state of ``u_apb.cfg_pending``
   * - ``eco_cell_1``
     - ``AND2x2``
     - the next state of ``u_apb.ctrl_enable``
   * - ``eco_cell_4``
     - ``INVx1``
     - the ID decode, from the complement that the 1.0 cone already has
   * - ``eco_cell_3``, ``eco_cell_2``
     - ``AO331x1``, ``AND2x2``
     - bit 0 of the read data, with the ID term added
   * - removed
     - ``AO21x1``, ``OR2x2``, ``AND3x1``, ``AND4x1``, ``INVx1``
     - the 1.0 cones of the same three inputs (``_115614_``, ``_115615_``, ``_115678_``, ``_115683_``,
       ``_115688_``)

The first plan, from uniform random patterns, found only the two control flops: bit 0 of the read data differs
only when the address decodes to ID during a read, which none of 8,192 uniform patterns hit. The patterns are now
mostly biased towards all zeros or all ones. The first plan also took its nets in an order that changed from one
run to the next (the fan-in walk kept them in a set), and now keeps them in walk order: three runs with different
hash seeds wrote the same edits.

Layout
------

``make eco-route eco-final`` on the 1.0 routed database took 5 s for the edits, placement and routing and 31 s
for extraction, reports and the GDS merge, at 6 threads. The detailed placement moved only the five new cells,
by 1.1 um in all. Eight fill and decap cells gave way to them, and 27 fill cells closed the gaps. The router
routed the 19 nets whose pins changed (the five outputs of the removed gates went with them) and ended with no
violation. The repair step found every new cell within its margins at both corners and changed nothing::

    eco: eco_cell_0 OAI21x1_ASAP7_75t_R setup slack 2461.100830 ps, hold slack 38.636055 ps, slew or load misses 0
    eco: eco_cell_1 AND2x2_ASAP7_75t_R setup slack 2490.218018 ps, hold slack 39.087952 ps, slew or load misses 0
    eco: eco_cell_4 INVx1_ASAP7_75t_R setup slack 2505.534668 ps, hold slack 88.613762 ps, slew or load misses 0
    eco: eco_cell_3 AO331x1_ASAP7_75t_R setup slack 885.578918 ps, hold slack 57.640923 ps, slew or load misses 0
    eco: eco_cell_2 AND2x2_ASAP7_75t_R setup slack 885.578857 ps, hold slack 34.841324 ps, slew or load misses 0

The step was seen to stop on bad margins, on a copy written outside the build: with a setup margin of 3,000 ps
it ended ``FLW-0066 eco: eco_cell_0 (OAI21x1_ASAP7_75t_R) misses at its largest drive``, and with a hold margin
of 100 ps ``FLW-0064 eco: eco_cell_0 misses hold by 61.363945 ps``.

The equivalence checker proved the ECO's routed netlist equal to the patched synthesized netlist with scan off
(``make eco-equivalence``)::

    Verdict: EQUIVALENT (exit 0): ... assuming inputs held at constants: scan_en=0, scan_mode=0; ...
    boxes, compared at their pins alone: 26; instances dropped: 0 in the golden, 116982 in the candidate

The dropped instances are the fill, decap and tap cells. The same recipe with the 1.0 routed netlist in place of
the ECO's ended ``Verdict: NOT-EQUIVALENT (exit 1)``.

No register was added, so the scan chains are those of 1.0, and the own shift check runs on the ECO's netlist.

.. image:: vred_eco_area.png
   :alt: east edge of the ECO's top, 355 to 370 um by 140 to 170 um, with a tile at the left and the APB logic's rows

The picture shows the ECO's neighbourhood (``make picture-eco``): the five new cells stand in the rows at the
east edge between 149 and 160 um, among the 1.0 cells, which did not move.

Frozen figures
--------------

``signoff run signoff/vred_eco.toml --only frozen,goals`` on the first ECO layout (0ea6cda)::

    PASS  frozen       7 of 7 items passed, 191 s
            pass ports: 0 changes
            pass pins: 0 changes
            pass pin_order: 0 changes
            pass outline: 0 changes
            pass clock_tree: 0 changes
            pass placement: 0 changes
            note: placement: frozen.except allows 5 changes
    figures: cells_added=5 cells_removed=5 cells_resized=0 cells_moved=0 nets_rerouted=24

The goal on ``nets_rerouted`` stood at 19 in that run and failed at 24. The count behind it had left out the five
nets that the removed gates drove, which the router takes away with them. The nets that the check counts are
exactly the 24 of the plan: no neighbour and no clock net was rerouted. The plan now prints the count, and the goal
is 24.

DRC windows
-----------

Sign-off's deck draws 145 of the top's 722 windows (38 columns and 19 rows of 9.743 x 9.862 um) in each run.
``make eco-drc-windows`` lists the windows that hold a changed cell (fill included) or a wire of a changed net,
and places each window that a run drew by the median centre of its clip's layers. The ECO touches four windows,
all in the east column:

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - Window
     - Holds
     - Checked by
   * - 37,14
     - a wire of ``_055319_``
     - the whole runs (default draw)
   * - 37,15
     - four new and four removed cells, 27 changed fill cells, wires of 21 nets
     - ``--seed 4``
   * - 37,16
     - ``eco_cell_3`` and the edge of ``eco_cell_2``, the removed ``_115615_``, 11 changed fill cells, wires
       of 12 nets
     - ``--seed 5``
   * - 37,17
     - wires of ``_055330_`` and ``net2905``
     - ``--seed 4``

The seeds were found by starting ``--only drc`` runs with seeds 4 to 8 on the ECO's layout and reading the clips
that each wrote before its deck ran. Seeds 6 to 8 drew no window that the default draw and seeds 4 and 5 leave
out, and were stopped there. A cell counts in each window that a 2 x 1 um box at its origin reaches. The
results of the draws on the released layout are in the release record.

Worst paths
-----------

From sign-off's timing reports of the 1.1 runs, the worst path of each level in either mode (setup at SS and hold
at FF, the shift mode's worst being the same path or easier):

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
     - ``u_add0.s1_exp_diff[10]``
     - +42.4 ps
     - the port's 350 ps input budget, then the exponent subtractor's carry chain (eight full-adder carry stages,
       about 300 ps)
   * - tile
     - hold, FF
     - ``scan_in[0]`` (input port)
     - ``hop_flags[0]`` (scan input)
     - +13.2 ps
     - the port's zero minimum delay at the registers' mean clock arrival, against a capture clock 20 ps later;
       one 30 ps hold buffer carries it
   * - top
     - setup, SS
     - ``res_ready`` (input port)
     - ``u_result.count[1]``
     - +99.5 ps
     - the port's 500 ps input budget, then the result counter's two full adders (215 ps) and three hold delay
       cells (115 ps) that the port's zero minimum delay calls for
   * - top
     - hold, FF
     - ``apb_pwdata[3]`` (input port)
     - ``u_apb.request_clear[3]``
     - +7.5 ps
     - the port's zero minimum delay against a capture clock 11 ps later than the launch reference; one delay cell
       and one gate carry it

Both top paths are the same as in release 1.0 and lie outside the ECO's cones. The worst path through a new cell
is the crossing from ``u_apb.reply_error`` on clk_core to ``u_apb.read_data[0]`` under its 1.25 ns maximum delay,
with +889.7 ps (``eco_cell_3``, ``eco_cell_2``).
