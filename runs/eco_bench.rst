Release 1.1 testbench
=====================

The testbench of release 1.1 is the 1.0 testbench with eco/tb.patch applied to its copy, beside the RTL patch, by
``make eco-copy``. The 1.0 files in tb/ are unchanged. designs/vred_eco.json runs the patched copy against the
patched RTL, with the new tests chained into two of its twelve entries. The values and bounds come from the
interface specification, sections Releases, Registers, Access times, Requests that meet and Configuration after
each reset.

Changes to the existing bench
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Place
     - 1.1 change
   * - ID
     - Every read of ID expects 0x5652_0101.
   * - Start-up
     - After both resets CTRL must read 0 and both ports must stay closed for 60 cycles. The bench then writes
       ``ENABLE`` = 1 and waits for both ready outputs, within the CTRL bound and one clk_core cycle.
   * - ``reset_apb``
     - CTRL reads 0 after the APB reset across an access, and ``ENABLE`` is written before the traffic is
       counted. The second part, which checked that the core kept its copy through an APB reset, now checks that
       the ports close within 65 ns and one clk_core cycle of ``rst_apb_n`` rising and stay closed for 300 cycles.
   * - ``reset_edge``, ``scan_run``
     - CTRL reads 0 after each APB reset and after both resets in capture mode, and ``ENABLE`` is written after
       each. In capture mode the ports must stay closed for 60 cycles first.
   * - ``apb``
     - CTRL reads 1 as start-up wrote it, in place of the reset value, which start-up now checks.
   * - Closed ports
     - The check of closed ports counts seeds as well as beats.
   * - Seed port bound
     - The monitor waits 15 pclk cycles after an APB reset (was 11) before it counts again, since the core's copy
       of the reset value lands up to 13 pclk cycles after ``rst_apb_n`` rises. Time in which ``ENABLE`` is 0
       is not counted, because the count restarts until a ready output has risen again.

A core reset alone takes a fresh copy of the APB side's value, so the bench writes nothing after it when
``ENABLE`` is already 1. The runs that reset only the core (``reset_core``, ``reset_glimpse``, ``tree_deep``)
check that the ports reopen without a write, as in 1.0.

New tests
---------

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Test
     - Entry
     - Checks
   * - ``reset_enable``
     - ``+test=reset_apb,apb_close,reset_enable``
     - Five resets with up to 40 reductions in flight. After each, a beat and a seed are offered in the first
       clk_core cycle, and after all but the second APB reset ID and CTRL are read from the first pclk cycle on.
       A core reset alone with ``ENABLE`` = 1 must open the ports within 30 ns without a write. An APB reset
       alone must close them within 65 ns and one clk_core cycle of ``rst_apb_n`` rising. A core reset alone on
       the APB side's reset value, and both resets together, must keep them closed from the release. A closed
       case must take nothing for 200 cycles, and after the write of ``ENABLE`` = 1 the ports must open within
       the CTRL bound. In the four cases
       that end with the ports open, the items offered in the first cycle must then be taken within 200 cycles.
       Every result must be correct. The items offered after the first APB reset are dropped by the core reset
       that follows it.
   * - ``apb_close``
     - same entry
     - An APB reset of 8 pclk cycles with 48 reductions in flight. CTRL reads 0, and the ports close within the
       bound above. Every reduction whose seed and beats were all taken must return its result while the ports
       stay closed (within 2,000 cycles), and reductions still waiting for beats must be left. After
       ``ENABLE`` = 1 the traffic completes, and BEATS and RESULTS count on through the reset.
   * - ``version``
     - ``+test=apb,version,scan_run``
     - ID reads 0x5652_0101 at 0x000 and 0x002 and after a write. CTRL reads 0 after an APB reset alone, after a
       core reset alone on that value and after both resets, and 1 after a write.

The bench also checks its own stimulus in these tests. It fails when no beat and seed are on offer in the first
cycle after a reset, and when ``apb_close`` finds no whole or no waiting reduction at the close.

Runs
----

All runs are on commit 0d6abaf, with -j 4 and each with its own ``--out``:

::

   signoff run signoff/vred_eco.toml --only bench -j 4 --out build/signoff/eco.bench
   signoff run signoff/vred_eco.toml --only coverage -j 4 --out build/signoff/eco.coverage
   signoff run signoff/vred_eco.toml --only mutants -j 4 --out build/signoff/eco.mutants

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - bench
     - PASS, 16 of 16 items. The runs' simulation time adds up to 17.7 s. Run alone from the same build,
       ``reset_apb,apb_close,reset_enable`` takes 1.2 s and ``apb,version,scan_run`` 0.4 s.
   * - coverage
     - PASS, lines 99.361% (1,399 of 1,408), branches 99.662% (589 of 591)
   * - mutants
     - PASS, 29 of 30 over all modules (bar 26) and 17 of 20 in control logic (bar 14), one more in each draw
       proved equivalent

The same lines are left uncovered as in 1.0, among them the two branches of the seed unit's misuse path
(``vred_seed.sv`` lines 104 and 108). The seed port monitor gives the same longest waits as in 1.0 (79 cycles in
``workload``, ``backpressure,done_drain`` and ``park_seed,starve,seed_claim``, 12 in the core reset entry and 3
in the APB reset entry), 90 ns later because start-up now writes ``ENABLE``. In the new tests the ports closed
21.8 ns after ``rst_apb_n`` rose, and the fresh copy opened them 15.5 ns after ``rst_core_n`` rose.

The survivors are 17, 100, 108 and 109, the same scheduler and adder mutants as in the closing draw of 1.0 (see
the record of the testbench and mutants). No mutant of ``u_apb`` survives. Three are drawn there: 6 in
``vred_apb.sv``, caught by the core reset entry, and 14 and 106 in its register request synchronizer, caught by
``backpressure,done_drain``. Mutant 10, in the APB reset synchronizer, is caught by ``apb,version,scan_run``. None
lies in the lines that the RTL patch changes, which the faults below take up instead.

Checks seen failing
-------------------

The checks were run on the 1.0 RTL with a scratch design description, a copy of designs/vred_eco.json whose RTL
files are those of rtl/ and whose bench is the patched copy, and a copy of signoff/vred_eco.toml that names it:

::

   signoff run build/scratch/vred_eco_10.toml --only bench -j 4 --out build/signoff/eco10.bench

The bench failed, 0 of 12 items, and every entry stopped at its first error, the new check of CTRL at start-up:

::

   54000 ERROR [reset_apb,apb_close,reset_enable] CTRL after start-up: read 004 gave 00000001 pslverr 0,
   expected 00000000 pslverr 0

The simulator stops at the first error, so each new test was also run alone from that build's bench with
``+verilator+error+limit+1000``. Every check that differs between the releases failed:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Message on the 1.0 RTL
   * - CTRL at start-up
     - ``CTRL after start-up: read 004 gave 00000001 pslverr 0, expected 00000000 pslverr 0``
   * - Ports closed after start-up
     - ``ports after start-up, before ENABLE: op_ready 1 seed_ready 1``
   * - ID (``version``, and every run that reads it)
     - ``version, ID: read 000 gave 56520100 pslverr 0, expected 56520101 pslverr 0``
   * - CTRL after an APB reset alone
     - ``version, CTRL after an APB reset alone: read 004 gave 00000001 pslverr 0, expected 00000000 pslverr 0``
   * - CTRL after a core reset alone on the reset value
     - ``version, CTRL after a core reset alone on the reset value: read 004 gave 00000001 pslverr 0, expected
       00000000 pslverr 0``
   * - CTRL after both resets
     - ``version, CTRL after both resets: read 004 gave 00000001 pslverr 0, expected 00000000 pslverr 0``
   * - Ports closed after an APB reset alone
     - ``APB reset alone: op_ready 1 seed_ready 1 66.79 ns after the reset ends, with ENABLE not written``
   * - Ports closed after a core reset alone on the reset value
     - ``core reset alone, ENABLE 0: op_ready 1 seed_ready 1 11.76 ns after the reset ends, with ENABLE not
       written``
   * - Ports closed after both resets
     - ``both resets: op_ready 1 seed_ready 1 21.76 ns after the reset ends, with ENABLE not written``
   * - Close bound in ``apb_close`` and ``reset_apb``
     - ``apb_close: op_ready 1 seed_ready 1 66.78 ns after the reset ends, with ENABLE not written``
   * - Ports closed while the whole reductions finish
     - ``apb_close: op_ready 0 seed_ready 1 while the reductions drain``
   * - CTRL after the resets in capture mode
     - ``CTRL after the resets in capture mode: read 004 gave 00000001 pslverr 0, expected 00000000 pslverr 0``
   * - Ports closed after the resets in capture mode
     - ``ports after the resets in capture mode, before ENABLE: op_ready 1 seed_ready 1``

Four checks hold in both releases: the 30 ns bound of the fresh copy, the taking of the items offered in the first
cycle, the results of the whole reductions while the ports are closed, and the bench's checks of its own stimulus.
They were seen failing on copies of the 1.1 RTL or bench with one fault each, built with the sign-off bench's
simulator options and not kept:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Fault
     - Message
   * - The core's request for a fresh copy is ignored (``cfg_wanted`` taken out of ``cfg_start``)
     - ``fresh copy after a core reset alone, ENABLE 1: op_ready 0 seed_ready 0 after 30.0 ns``, then
       ``core reset alone, ENABLE 1: beat 0 of job 57 taken 0, seed of job 57 taken 0, after 200 cycles``
   * - Results held while the core's copy of ``ENABLE`` is 0 (``res_valid`` and the result unit's ready gated
       with it)
     - ``apb_close: 0 of 45 whole reductions finished with the ports closed``
   * - Half the RTL patch: ``ENABLE`` resets to 0, but the reset value is not pushed to the core
     - ``APB reset alone: op_ready 1 seed_ready 1 66.79 ns after the reset ends, with ENABLE not written``
   * - Bench: the new reduction after an APB reset is held back 2 cycles
     - ``APB reset alone: bench did not offer a beat and a seed in the first cycle after the reset``
   * - Bench: ``apb_close`` waits for all traffic before the reset
     - ``apb_close: 0 whole and 0 waiting reductions when the ports closed``

Open
----

- No check watches the core's copy while ``rst_apb_n`` is low (the copy keeps its value then). The tests hold the
  APB reset for 3 to 8 pclk cycles, and the ports were still open after the rise each time, but nothing fails if
  they close earlier.
- The case of a write of ``ENABLE`` = 1 in the first pclk cycle after an APB reset, where the copy of the reset
  value may close the ports for a few cycles, is not tested.
- The new tests are not in the testbench runs of the plan, section Testbench runs.
- Gate-level runs were not made.
