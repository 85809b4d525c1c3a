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
