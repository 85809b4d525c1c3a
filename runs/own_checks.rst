Own checks on the routed levels
===============================

Clean rebuild
-------------

In the clean rebuild of 3ffc79a, ``make signoff`` ran ``make -k checks-tile checks-top checks-selftest`` (3
threads) beside the top's whole sign-off run, on the routed tile and top that it had just built. All passed.

::

    all 4 chains shift
    ok    SLVT 208 of 12269 standard cells, 1.7% by count (at most 28%), 1.7% by area
    ok    utilization 59.7% by the synthesized cells with scan flops, 65.7% by all cells in the layout, ...
    ok    slice registers within 1 um of their sites: 2987 of 2987 (100.0%, at least 95%), 0 missing, ...
    checks-tile passed
    ok    setup WNS +43.1 ps, TNS 0.0 ps, mode func, slow corner (bar +0.0 ps)
    port registers of clk_core: 1794, insertion delay 492.4 to 565.1 ps, skew 72.6 ps, slow corner
    ok    hold WNS +7.6 ps, TNS 0.0 ps, mode func, fast corner (bar +0.0 ps)
    port registers of clk_core: 1794, insertion delay 307.2 to 347.2 ps, skew 40.0 ps, fast corner
    ok    setup WNS +5420.1 ps, TNS 0.0 ps, mode shift, slow corner (bar +0.0 ps)
    ok    hold WNS +7.6 ps, TNS 0.0 ps, mode shift, fast corner (bar +0.0 ps)
    53415 flops on 40 chains, every scan flop of the netlist
    all 40 chains shift
    ok    op_ready: known on all 64 clk_core cycles after the release, 1 at the end
    ...   (seed_ready, res_valid, ld_out_valid, apb_pready, apb_pslverr likewise, netlist and RTL)
    ok    SLVT 2639 of 108673 standard cells, 2.4% by count (at most 28%), 2.2% by area
    ok    utilization 54.2% by the synthesized cells with scan flops, 60.2% by all cells in the layout, of 30441 um2 free
    ok    channels between the south row's tiles: 4.32, 4.32, 4.32 um (at most 10)
    ok    channels between the north row's tiles: 4.32, 4.32, 4.32 um (at most 10)
    ok    outline: core 365.90 x 183.06 um, aspect 2.00 (1.8 to 2.2), die 370.22 x 187.38 um
    ok    slice registers within 1 um of their sites: 1605 of 1605 (100.0%, at least 95%), 0 missing, ...
    checks-top passed
    checks-selftest passed

The 40 chains shift in the tree order that the layout gives them after the clock tree (top_hold). Flat hold is
+7.6 ps, 0.1 ps better than the top's own sign-off run, which times the tiles by their views. The top's own
registers are clocked 488.9 to 579.1 ps into the tree at the slow corner, against 487 to 520 ps on run E's layout,
and the spread at the port registers grew from 29.8 to 72.6 ps from first to last. The branch under the SRAM write
clocks that hang on one trunk net is the late end (top_signoff, clean rebuild); sign-off's port skew check, which
measures from the mean, passes with 54.4 ps of 62.5. Every self-test failed on its bad input as before.

Run E's layout
--------------

``make checks-tile checks-top`` and ``make checks-selftest`` on the routed tile of 068d19d and the routed top of
da60af8 (run E of top_signoff), 3 threads. The checks and their bars are described in
checks/README.rst.

Results
-------

::

    all 4 chains shift
    ok    SLVT 208 of 12269 standard cells, 1.7% by count (at most 28%), 1.7% by area
    ok    utilization 59.7% by the synthesized cells with scan flops, 65.7% by all cells in the layout, ...
    ok    slice registers within 1 um of their sites: 2987 of 2987 (100.0%, at least 95%), ...
    checks-tile passed
    ok    setup WNS +43.1 ps, TNS 0.0 ps, mode func, slow corner (bar +0.0 ps)
    ok    hold WNS +9.2 ps, TNS 0.0 ps, mode func, fast corner (bar +0.0 ps)
    ok    setup WNS +5449.4 ps, TNS 0.0 ps, mode shift, slow corner (bar +0.0 ps)
    ok    hold WNS +9.2 ps, TNS 0.0 ps, mode shift, fast corner (bar +0.0 ps)
    port registers of clk_core: 1794, insertion delay 490.0 to 519.8 ps, skew 29.8 ps, slow corner
    port registers of clk_core: 1794, insertion delay 306.2 to 339.4 ps, skew 33.2 ps, fast corner
    53415 flops on 40 chains, every scan flop of the netlist
    all 40 chains shift
    ok    op_ready: known on all 64 clk_core cycles after the release, 1 at the end
    ...   (seed_ready, res_valid, ld_out_valid, apb_pready, apb_pslverr likewise, netlist and RTL)
    ok    SLVT 1880 of 113930 standard cells, 1.7% by count (at most 28%), 1.7% by area
    ok    utilization 54.2% by the synthesized cells with scan flops, 61.3% by all cells in the layout, of 30441 um2 free
    ok    channels between the south row's tiles: 4.32, 4.32, 4.32 um (at most 10)
    ok    outline: core 365.90 x 183.06 um, aspect 2.00 (1.8 to 2.2), die 370.22 x 187.38 um
    ok    slice registers within 1 um of their sites: 1605 of 1605 (100.0%, at least 95%), ...
    checks-top passed

Flat timing took 7 to 10 s a session in the layout tool's timer, the top's scan shift 7.2 s and the reset
simulation of the netlist 1.9 s, both in the simulator's four-state mode. The tiles' registers are clocked 473 to
501 ps into the tree at the slow corner, the top's own 487 to 520 ps. The insertion delay is about 45 ps longer than on
run C's layout (444 to 471 ps for the top's own registers). The tree's settings did not change, and the cause was
not investigated.

On the layouts before run E the same checks passed with setup +43.1 ps (fafeefb) and +13.3 ps (run C), hold
+9.0 and +7.7 ps, and a port-register spread of 22.9 and 25.9 ps at SS.

Self-test
---------

``checks-selftest`` passed: each check failed on its bad input.

::

    selftest timing: fails as it must: MISS  setup WNS +43.1 ps, ... (bar +1000.0 ps)
    selftest scan: fails as it must: ERROR: .../scan_shift_tb.sv:86: 1 of 4 chains do not shift
    selftest reset: fails as it must: MISS  op_ready: x on 64 of 64 clk_core cycles after the release, first in cycle 0
    selftest slices: fails as it must: MISS  slice registers within 1 um of their sites: 2688 of 2987 (90.0%, ...)
    selftest slvt: fails as it must: MISS  SLVT 4107 of 12269 standard cells, 33.5% by count (at most 28%), ...
    selftest utilization: fails as it must: MISS  utilization 59.7% ... (bar 70%)
    selftest channel: fails as it must: MISS  channels between the south row's tiles: 4.32, 4.32, 10.32 um (at most 10)
    selftest outline: fails as it must: MISS  outline: core 365.90 x 183.06 um, aspect 2.00 (2.5 to 3.0), ...

Earlier findings
----------------

On an earlier routed top (the layout before the repair on extracted wires) flat timing missed hold by 9.4 ps at
the fast corner, from ``ld_in_data`` into ``u_ldpass.out_data`` and ``u_seed.s1_data``, registers clocked about
55 ps after the mean arrival that the input budgets count from. The repair on extracted wires with 3 ps of hold
margin closed it (+9.0 ps above).

On the placed top of the trial netlist, a four-state simulation of a power-up with both resets held for 2 or 3
cycles left ``op_ready`` and ``seed_ready`` unknown after the release: the core took its copy of CTRL from a
synchronizer that no reset clears and that had not yet been flushed. The specification now requires both resets
held together for 4 pclk cycles at power-up, and the check applies that length. A two-state run from a random
start on that netlist left ``op_ready`` at 0 for 5 us in one seed of 16; the two-state runs on the routed netlist
did not finish within 120 s, so there is no count for it.

The port-register clock spread has no bar of its own; sign-off's port skew check judges it.
