Seed port bound
===============

The monitors now check the 151-cycle bound of ``seed_ready`` in every run, and the new ``seed_claim`` run offers
seeds around the start of a tree stream that claims slots from ordered reductions while every slot parks. The
figures below come from ``signoff run signoff/vred.toml --only bench -j 4 --out build/signoff/vred.bench`` and the
same run of ``signoff/vred_tile.toml``, both on commit 5f68198. Both passed (16 of 16 and 15 of 15 items), and
``--only coverage`` of both passed (top 99.36% of lines and 99.66% of branches, tile 100% of both).

Longest waits
-------------

Each run prints the longest time for which ``seed_ready`` stayed low while the check was armed:

::

   seed port: seed_ready low for at most 79 cycles while armed, ending at 253.125 ns (bound 151)

.. list-table::
   :header-rows: 1

   * - Run
     - Longest low time (cycles)
   * - ``special``, ``lone``, ``seed``, ``tree_long,tree_over,tree_deep``, ``tree_short,tree_store``,
       ``misuse +monitors=0``
     - 0
   * - ``apb,scan_run``
     - 1
   * - ``reset_apb``
     - 3
   * - ``reset_core,reset_edge``
     - 12
   * - ``workload``, ``backpressure,done_drain``, ``park_seed,starve,seed_claim``
     - 79

The tile's runs gave the same figures. In the three runs at 79 the longest wait is the first burst of seeds at
253 ns, when the first reductions park. In ``seed_claim`` the rounds gave 72 to 79 cycles, the most with the
first seed 6 cycles before the tree's first beat and 1 cycle after it:

::

   seed_claim: first seed -6 cycles after the tree's first beat, seed_ready low for at most 79 cycles
   seed_claim: first seed 1 cycles after the tree's first beat, seed_ready low for at most 79 cycles
   seed_claim: first seed 9 cycles after the tree's first beat, seed_ready low for at most 72 cycles

No run came near 151. Why the directed run stops at 79 is set out in the plan, section Seed port.

Failing case
------------

The check was run on a copy of ``tb`` and ``rtl`` outside the repository, with ``SEED_LOW_BOUND`` lowered by 73
to 78 in the copy of ``tb/vred_tb_monitor.sv``, built with the sign-off bench's Verilator options. It failed in
``park_seed,starve,seed_claim`` with and without ``+monitors=0`` and in ``seed_claim`` alone, each time at the first
burst of seeds:

::

   253125 MONITOR seed_ready low for 79 cycles with a seed offered, over the bound of 78
   BENCH FAIL

Bench time
----------

The runs' own wall times add up to 15.0 s on commit aa8e3e1 and 17.3 s on 5f68198, on a machine shared with other
work. The ``park_seed,starve,seed_claim`` entry went from 0.46 s to 1.54 s. The other entries, whose tests did not
change, moved by -0.13 s to +0.60 s with the load. The longest entry is still ``tree_long,tree_over,tree_deep`` at
5.9 s.

Open
----

- The 151-cycle bound is still not reached by any run, and the argument in the plan that 79 cycles hold in general
  is not proven.
- The check reads ENABLE and the copy's validity from the ready outputs, not from CTRL, so a wait that begins
  within 11 pclk cycles of an APB write, or before a ready output has risen after a reset, is checked only from the
  point where the check is armed.
- Done-parks are excluded by arming, so the extra cycle for each tree result parked as done is not checked.
- Gate-level runs and the mutant draws were not repeated with the new run.
- Coverage leaves two branches of the seed unit's misuse path (``vred_seed.sv`` lines 104 and 108) unreached,
  which these runs do not touch.
