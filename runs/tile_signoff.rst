First whole sign-off of the tile
================================

``signoff run signoff/vred_tile.toml`` on the routed tile (the RTL of commit 2c0f49d, 8 jobs, 15 minutes) passed 24
checks and failed three.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack (SS, func)
     - +42.4 ps
   * - Hold slack (FF, func)
     - +13.2 ps
   * - Clock skew, latency, slew
     - 12.2 ps, 187 ps (SS), 29.8 ps
   * - Static IR drop (share 1%)
     - 0.20% (1.41 mV)
   * - Router violations, DRC violations
     - 0, 0 (14,074 markers in rules that stock blocks break too)
   * - Power of the workload
     - 4.58 mW
   * - Cells placed, utilization reported by sign-off (macros and taps counted)
     - 12,269, 66.3%
   * - Coverage of the tile's RTL
     - 100% of lines and branches
   * - Mutants
     - 27 of 30, 18 of 20

The failures:

- ``structure``: the seven ``feed_check`` inputs are unread in the netlist, since the slot check bits feed only the
  skid assertion, which synthesis leaves out. They are now listed as allowed unread inputs with that reason.
- ``gatesim``: every run failed from two of three random starts and from all ones, at the first clock edge:

  ::

     [1000] %Error: vred_sched_tree.sv:953: Assertion failed in vred_tb.dut.u_sched.u_tree: level pair of two trees

  The testbench held both resets low from time zero, so the asynchronous clear of the reset synchronizers never
  saw a falling edge and acted only at the first clock edge. Until then the synchronized reset kept its random
  start value, and the scheduler's assertions judged random state. The testbench now drives both resets high at
  time zero and low 0.1 ns later. With that change ``--only bench,gatesim`` passes: 22 of 22 gate-level runs, on the
  synthesized and on the routed netlist, from three random starts and from all ones.
- ``record``: runs/signoff.csv has no row for the tile yet. The figures are to be recorded once the other
  failures are cleared.

Second whole run
----------------

``signoff run signoff/vred_tile.toml -j 4 --record`` at 06:38 UTC on the tile rebuilt from the committed files
(its layout is byte for byte that of a clean clone, see own_checks), with the RTL and testbench of a3ffd69, 25
minutes. It passed 25 checks and failed one, and wrote the tile's rows of runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack (func, SS / TT / FF)
     - +42.4 ps / +278.7 ps / +402.3 ps
   * - Hold slack (func, SS / TT / FF)
     - +26.0 ps / +19.8 ps / +13.2 ps
   * - Clock skew, latency, slew, port skew
     - 12.2 ps, 187 ps (SS), 29.8 ps, 7.5 ps
   * - Static IR drop (share 1%)
     - 0.20% (1.41 mV)
   * - Router violations, DRC violations
     - 0, 0 (14,074 markers in rules that stock blocks break too)
   * - Coverage of the tile's RTL (through the top's testbench)
     - 100% of lines and branches
   * - Mutants, all and control
     - 27 of 30, 18 of 20 (90% and 90%)

It failed ``gatesim`` again, now for another reason: with the reset's assertion synchronized (692bf96), the reset
reaches the logic three edges after its port falls, and the scheduler's assertions judged the random start state
before that (``vred_sched_tree.sv:958: ... level pair of two trees`` at 1000 ps). The testbench now turns the
design's assertions off until the power-up reset is released (fafeefb) and counts the ports only once the reset
has cleared them (aa78d84). With both changes, ``signoff run signoff/vred_tile.toml --only gatesim`` passed 24 of 24
runs on the synthesized and the routed netlist, from three random starts and from all ones (aa78d84, 11 minutes).

Third whole sign-off: passed
----------------------------

``signoff run signoff/vred_tile.toml -j 8 --record`` at 11:37 UTC on the tile rebuilt on a new machine from the
committed files (068d19d, the RTL frozen at a3ffd69), 7 minutes. It ended
SIGNOFF PASS with 26 checks passed and none failed, and renewed the tile's rows of runs/signoff.csv. Setup, hold,
skew, drop, DRC and coverage read as in the run above. The mutant draws caught 27 of 30 and 18 of 20; gate-level
simulation passed 24 of 24 runs. The report lines::

    PASS  rtl          5 of 5 items passed
    PASS  equiv        5 of 5 items passed
    PASS  slack        30 of 30 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
            note: 14074 markers lie in 9 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS vred_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

After the testbench gained the runs of the top's mutant tests (0aec248), the tile's list of runs was made the
same as the top's, and ``--only design,bench,coverage,gatesim,mutants --record`` passed all five checks
(1d15b48).

Fourth whole sign-off: passed
-----------------------------

The top's levels check wants the tile's whole run on the RTL as it stands, and the declarations of the scheduler's
level buffers changed after the third run (b57ac2b). ``signoff run signoff/vred_tile.toml -j 12 --record`` on
da60af8, with the same tile layout, ended SIGNOFF PASS with 26 checks passed in 6 minutes and the same figures, and
``signoff run signoff/vred.toml --only levels`` then passed (1 of 1).

Clean rebuild: passed
---------------------

``make signoff`` on a clean checkout of 3ffc79a, with build/ linked to an empty folder, synthesized and laid out
both levels from the sources (the tile in about a minute, both levels with their views and pictures in 7 minutes)
and ran ``signoff run signoff/vred_tile.toml -j 11 --record``. The tile's netlist is identical to that of the runs
before (same SHA-256 of final.v), so the figures did not move. The draw now catches mutant 7 with the
``near_lanes`` run. An earlier start of the same make with ``--record --release`` together stopped at once with
"CI and releases compare figures with the record; write it in a run of your own"; the layout it had built was
kept and the make was started again with ``--record`` alone.

::

    PASS  slack        30 of 30 items passed, 34 s
    PASS  electrical   13 of 13 items passed, 33 s
    PASS  ir           2 of 2 items passed, 366 s
    PASS  drc          3 of 3 items passed, 382 s
    PASS  mutants      2 of 2 items passed, 432 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS vred_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Setup +42.4 ps (SS), hold +13.2 ps (FF), 10,177 cells, die 3,401.2 um2, IR 0.20%, 0 DRC markers outside the
stock rules, coverage 100% of lines and branches, mutants 28 of 30 and 18 of 20, power 4.55 mW at TT.
