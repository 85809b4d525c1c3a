Design review
=============

The plan of the reduction sequencer was reviewed before any design work by reviewers who saw only the
requirements and the plan. Each finding below gives a case that breaks the plan, its severity, the change that
the plan now carries, and the testbench run or flow run that covers it. Testbench runs are named by their
plusargs (``test=lone`` and so on); see the testbench section of the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 27

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A reduction parked by one slot is taken again one or two slots later and reads park SRAMs A and B before
       the park write has landed. A lone 2-beat reduction of all ones whose second beat is one cycle late returns
       17.0 in place of 33.0. A seed used right after it is accepted races the same way.
     - high
     - Park bypass: every captured sum, its flags and count, and every accepted seed are held until the SRAM can
       return them. The inject path takes the newest entry that matches the tag.
     - ``test=lone`` (73 and 74 reductions round robin, 2- and 3-beat lone reductions with one beat late by 1, 2
       and 3 cycles, seed and first beat in consecutive cycles)
   * - R2
     - Back-to-back short tree reductions leave one leftover each at level 1 while the next reduction streams.
       Five values wait at level 1 against room for four, and steady streams of 3- or 5-beat trees keep 12 to
       19 values waiting, so a value is lost or two reductions mix.
     - high
     - A shared leftover store tagged by reduction and level, sized by the project's cycle model of the schedule
       at the real loop delay. A new tree's first beat, once accepted, is held at its beat slot while the store
       could overflow. Finishing adds go oldest reduction first, and trees start in intake order.
     - ``test=tree_short`` (3+3, 3+1, 5+3, 3+3+64, twenty 5-beat and forty 3-beat trees back to back,
       ``tree_beats_per_cycle`` on back-to-back 1- to 9-beat trees), ``test=tree_long``
   * - R3
     - If a skid entry is freed only when adder 1 takes lane 2k+1, the credit loop is 7 to 9 cycles and a depth of
       6 to 8 feeds 0.67 to 1.0 pairs per cycle, so a valid slot can meet an empty skid buffer.
     - high
     - An entry is freed when adder 0 takes it. One 4-stage delay line carries lane 2k+1 in ordered mode and the
       ring value in tree mode, so the credit loop is at most 6 cycles.
     - ``test=workload`` with the empty-skid assertion of the tile, and the credit loop count in the
       specification. The run at ``SKID_DEPTH`` = 6 is listed as open until it is scripted.
   * - R4
     - Ready outputs from synchronously reset flops complete a handshake on the edge that clears the intake, so
       a beat or seed is accepted and lost. A reset on the pass-through would put logic in its path and drop load
       returns during a core reset.
     - high
     - ``op_ready``, ``seed_ready`` and ``res_valid`` are gated after their flops by the asynchronously asserted
       reset, with a written timing exception. Hop and pass-through flops have no reset. Every unit of a domain
       leaves reset on the same edge.
     - ``test=reset_core`` (core reset in mid-traffic, an access in the first cycle after it, pass-through
       checked through the reset)
   * - R5
     - The configuration across a reset of one domain. A level synchronizer pushes the APB reset value into the
       core, a write handshake leaves the core's copy at its reset value after a core-only reset, and a toggle
       handshake makes a phantom access.
     - high
     - After its own reset the core asks for a fresh copy of CTRL and holds ``op_ready`` and ``seed_ready`` low
       until it arrives. An APB-only reset sends nothing to the core. Core-register accesses during a core reset
       end with ``apb_pslverr``.
     - ``test=reset_core`` (APB write then core-only reset, APB access during the core reset),
       ``test=reset_apb`` (APB-only reset in mid-traffic)
   * - R6
     - A seed offered after its reduction's beats. The beats fill all 128 entries, the beat that would finish
       the seed's source reduction is refused, and the block deadlocks.
     - high
     - Interface rule: a seed is offered no later than its first beat, and the seed handshake never waits for the
       operand port.
     - ``test=seed`` (seeds 0, 1 and 100 cycles before the first beat and in the same cycle)
   * - R7
     - Results parked as done under ``res_ready`` back-pressure starve. Above 72 reductions in flight every slot
       parks and unparks, so the park read port is never free for a drain and the tags stay busy.
     - medium
     - Done results are read back ahead of unparks at the cost of one empty slot each. The drain list is kept in
       flops, and the result FIFO's full count includes results already decided for it.
     - ``test=backpressure`` (80 reductions round robin with ``res_ready`` low for 40 and 400 cycles)
   * - R8
     - Same-tag races in the scheduler's tables. A beat linked while the tag's last queued beat is taken becomes
       unreachable, and a park and a beat arrival in one cycle mark the tag ready twice or never.
     - medium
     - A stated priority and bypass for enqueue against dequeue and for beat arrival against park.
     - ``test=seed`` (beats of one tag 0, 1 and 2 cycles either side of its dequeue and of its park)
   * - R9
     - Level entries carried only value and tag, so flags raised in tree beat slots were lost and a null had no
       encoding.
     - medium
     - Every level and leftover entry holds the value, a null bit, the five flags and the tag.
     - ``test=tree_short`` (2-beat tree whose first beat overflows, trees with all-masked beats)
   * - R10
     - No limit on tree length, level count or counter width.
     - medium
     - At most 4,096 beats per tree reduction. The 4,096th beat closes the reduction and later beats are dropped
       and recorded.
     - ``test=tree_long`` (the longest legal tree and one beat over it)
   * - R11
     - Decisions for far tiles had nowhere to wait, and a feeder could read an entry before the write pipeline
       delivered its new data to that column.
     - medium
     - A decision delay line along the band with a tap for each feeder and at least the write pipeline's stages.
       An entry is freed after tile 7's lanes have been read.
     - ``test=seed`` (lone 1-beat reduction into a reused entry), ``test=workload``
   * - R12
     - Misuse: orphan beats leak entries, a beat after ``op_last`` restarts a finished reduction, a legal first
       beat after its own seed is flagged, and assertions that stop the testbench make the error register
       untestable.
     - medium
     - A misuse list with outcomes (recorded, offending item dropped, other tags unaffected). Protocol monitors
       live in the testbench and are switched off in the misuse run.
     - ``test=misuse``
   * - R13
     - The intake bus cannot run along the band, since the SRAMs block M1 to M4 and about 1,100 nets would cross
       column one's SRAMs on M6 alone. A 2:1 outline at 54% also gives a band shorter than the SRAMs if
       utilization counts macros.
     - high
     - Intake lanes run on M6 over the tile rows, the tile grid ends on M5, the band height comes from the SRAMs,
       the park SRAMs stand beyond column one, and utilization is the top's standard-cell share of its free area.
     - Trial placement and global route of the top with the intake bus. The floorplan check measures channels,
       band and utilization.
   * - R14
     - The top's 14,000-cell estimate leaves out 2,048 mask bits, tag queues, ready order and level buffers
       (about 30,000 cells), and the tile lands near 16,500 cells at a skid depth of 8.
     - medium
     - The size table is based on a bit inventory. ``SKID_DEPTH`` is set to come nearest 20,000 cells per tile, and
       the planned sizes are corrected to the counts.
     - First synthesis cell counts per unit, recorded with the runs
   * - R15
     - With the hop register at the tile output, every inter-tile path ended in operand select and exponent
       compare, so no hop was flop to flop.
     - medium
     - The hop register sits at the tile input.
     - Placed timing report of the hop paths
   * - R16
     - The lone-latency margin was stated as about 2 cycles, while the stages sum to 72n + 6 to 8 and a
       multi-cycle dequeue gives 72n + 9.
     - medium
     - A stage-by-stage count in the specification, and the new-reduction decision one cycle after the SRAM write.
     - ``test=lone`` (``lone_latency_excess_cycles`` on 1-, 2- and 3-beat lone reductions)

A second reading of the plan and the requirements, after the trial netlist, gave the cases below. Each was run as
a directed test on the design as it stood before any change.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 27

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R17
     - Back-to-back one-beat tree reductions at one beat every two cycles use every slot, since tree work always
       won a slot. An ordered reduction accepted beside them never entered the ring, and its result never came.
     - high
     - The ready list's head counts its wait. After 64 cycles the next beat slot is left to it, never a combine
       slot, so the level buffers keep their bound. The plan states the bound on the wait and on the result.
     - ``test=starve`` (failed before: no result 4,000 cycles after the beat)
   * - R18
     - ``op_ready``, ``seed_ready``, ``res_valid`` and ``apb_pready`` were gated by the raw reset after their
       flops, so they could fall anywhere in a clock period and break a neighbour that keeps running. A timing
       exception hid the path, and a simulation without delays showed a clean drop.
     - high
     - The reset's assertion is synchronized too. The handshake outputs clear on one edge and the logic behind
       them one edge later. The gates and their exceptions are gone.
     - a monitor in every run (each handshake output changes only at its clock's rising edge) and
       ``test=reset_edge`` (failed before: ``res_valid`` and ``apb_pready`` fell away from an edge)
   * - R19
     - A hundred long ordered reductions sent round robin make every slot at the head park, which takes the
       write port of park SRAM A in every cycle. A seed that arrived then waited as long as the traffic lasted.
     - high
     - While more seeds wait than empty slots are on their way to the head, a free slot is left empty, which
       frees the port one lap later. The plan states the bound on ``seed_ready``.
     - ``test=park_seed`` (failed before: ``seed_ready`` low for 581 cycles), ``test=seed_claim``, and a
       monitor in every run that fails when ``seed_ready`` stays low past the plan's 151 cycles with a seed
       offered (longest wait seen: 79 cycles)
   * - R20
     - The top's own logic was planned at 27,000 to 32,000 cells against a limit of 28,000, and the storage that
       the plan describes already needs about 4,000 flops. The synthesized top has 88,000 cells.
     - high
     - The planned sizes were corrected to the first synthesis at RTL freeze (tile about 10,200 cells, top
       about 89,500 of its own), with ceilings of twice those (20,400 and 179,000). The design was not changed
       for it. Moving the feeders' mask bits into the tile was considered and not taken: it would leave the top
       near 83,000 cells and change the hardened tile's ports.
     - ``signoff`` size check (passes: 10,177 and 89,055 cells, buffers and ties aside)
   * - R21
     - The run records of release 1.0 give the top's worst setup path only for an early run and the tile's not
       at all, so a reader cannot see what limits either level.
     - low
     - The record of release 1.1 gives, for each level, the worst setup path at SS and the worst hold path at FF
       from sign-off's reports, with start, end, slack and the stage that dominates.
     - the 1.1 clean run's timing reports (record of the ECO, section Worst paths)
   * - R22
     - Sign-off's deck draws 145 of the top's 722 windows in a run, so an ECO's cells and wires can lie outside
       every draw.
     - medium
     - The windows that hold the ECO's cells and changed nets are listed by a script, and further seeds were
       run until each of them had been drawn.
     - ``make eco-drc-windows``: four windows, checked by the default draw and by ``--seed 4`` and ``--seed 5``
       on the released layout, with no marker
   * - G1
     - The 900 MHz grade's misses were first taken from placement slack (about -25 ps). From the routed 800 MHz
       sign-off the tile's worst path (an inject input into the first adder) goes from +42.4 to about -97 ps,
       flat timing to about -96 ps and the top to about -40 ps, and the other adder stages keep too little for
       moving work between stages to pay for it.
     - high
     - The misses are restated from the routed figures, and the levers are taken in order: SLVT and upsizing by
       synthesis and repair at 1.111 ns, the tile/top budgets derived again from the routed inject paths, then
       placement, then retiming (the plan, section The 900 MHz grade).
     - placed and routed timing of each level at 1.111 ns, with the worst paths and their dominant stage in the
       record of the grade (runs/grade900.rst)
   * - G2
     - A core reset of 4 clk_core cycles lasts 4.44 ns at 900 MHz, less than a pclk period. A RESULTS read set
       up inside it can be sampled by neither pclk edge and is served after the release with data and no
       ``apb_pslverr``, which ``reset_glimpse`` forbids.
     - high
     - The grade holds the core's reset state for the APB side 9 clk_core cycles after the release, at least
       one pclk period and a synchronizer cycle for the shortest reset. The bounds given in ns and cycles are
       restated for 1.111 ns in the plan.
     - ``test=reset_core,reset_edge,reset_glimpse`` at 1.111 ns, which passes on the grade's RTL and also on the
       1.1 RTL, since its four phases miss the case; ``reset_sweep`` of tests/resets, core resets of 4 and 2 cycles
       at 32 pclk phases, which fails on the 1.1 RTL at 1.111 ns (3 phases) and passes on the grade's
   * - G3
     - The testbench's core-reset offsets are fixed in ns (0.01 to 1.24 ns after an edge). At 1.111 ns the two
       latest land after the next edge, so no fall within 0.36 ns of an edge is tested, and the unchanged bench
       still passes.
     - medium
     - Late reset falls get checks of their own, at fractions of the period.
     - ``reset_fraction`` of tests/resets, falls at 0.9 and 0.99 of the period
   * - G4
     - About 248 mW at TT puts the top's IR drop near 1.8% of its 2% share. More M8 and M9 straps would change
       the top's supply pins, where the chip's grid lands.
     - medium
     - M8 and M9 stay as in 1.1, and margin is found below them (M5 straps and M5 to M8 via stacks).
     - sign-off's IR check of ``vred_900`` on both rails, and its ``[frozen]`` check of pins against 1.1
   * - G5
     - The drop analysis charged each SRAM 4 mW, an 800 MHz figure. The same accesses per cycle draw 4.5 mW at
       900 MHz.
     - low
     - The grade's limits charge 4.5 mW per SRAM.
     - sign-off's IR check of ``vred_900``
   * - G6
     - The section of the plan on the 900 MHz grade was then reviewed by a reviewer who saw only the requirements
       and the plan. The reset checks of the grade ran only under ``make bench-resets``, outside ``make signoff``,
       so a grade built without its reset patch could still be signed off: the locked ``reset_glimpse`` passes on
       the 1.1 RTL at 1.111 ns.
     - medium
     - The reset bench is an own check of ``make signoff`` for the grade. It runs on the grade's RTL, which
       sign-off's equivalence and RTL checks tie to the routed netlists.
     - ``make checks-900`` (``bench-resets`` at 1.25 and 1.111 ns)
   * - G7
     - The first count of the held reset state was one cycle short. With the state held 7 cycles, a read set up
       as ``rst_core_n`` rises reaches the core 10.56 ns after the rise (5 ns + 5T), while the state ends 9T =
       10.0 ns after it in the fastest case, and a 2-cycle reset whose first synchronizer flop goes metastable is
       held only 8T = 8.9 ns, less than a pclk period and a synchronizer cycle. The testbench, with no
       metastability, cannot tell 7 held cycles from 9.
     - medium
     - The state is held 9 cycles: at least 10T = 11.1 ns, and 11T = 12.2 ns after the rise. The plan gives the
       three cases, and notes that the length rests on reasoning.
     - the plan's derivation (section The 900 MHz grade); ``reset_sweep`` with resets of 4 and 2 cycles shows the
       best case only, and no metastable model of the synchronizer was built
   * - G8
     - The section gave no slack for the top's ports at 900 MHz and did not say what the budgets count from. Read
       from the clock port, the pass-through output would keep 59 ps of its 550 ps budget.
     - medium
     - The budgets count from the mean clock arrival at the registers, as at 800 MHz (section Tile port budgets
       and the interface specification). Sign-off's slack check judges every port against its budget, and the
       record of the grade gives the worst path of each port group.
     - sign-off's slack and port-skew checks of ``vred_900`` (runs/grade900.rst)
   * - G9
     - The release identity was unclear: the grade is release 2.0, yet ID reads 0x5652_0101 and the bench runs
       unchanged while two bounds change (5 in place of 3 pclk cycles, 18 in place of 16 clk_core cycles).
     - medium
     - The grade is release 2.0 with the function and registers of 1.1, so ID stays 0x5652_0101 and the chip tells
       the grades apart by the part that it places. The interface specification gives the 2.0 bounds. The locked
       bench checks neither changed bound, and passes; the reset bench checks the 5-cycle read, and the four-state
       check holds both resets for 18 clk_core cycles.
     - ``test=apb,version,scan_run`` at 1.111 ns; ``reset_sweep``; ``make checks-900`` (reset)
   * - G10
     - The section said that the held state answers a read. A write of ERR set up just after the fall of a short
       reset reaches the core inside the held window, and the text did not say what it does.
     - low
     - The RTL answers every register request from the held state, so such a write ends with ``apb_pslverr`` and
       clears nothing. The text now says so.
     - reasoning on the RTL; no write is swept in ``reset_sweep``, which is an open weakness
   * - G11
     - The power estimate of about 248 mW kept the SRAMs at 4 mW while the drop analysis charges 4.5 mW, and
       was not marked as an estimate.
     - low
     - The record gives sign-off's power of ``vred_900`` at TT on the ``workload`` run, with each SRAM charged as
       the limits say, as an estimate on the typical-only SRAM view.
     - sign-off's power and IR checks of ``vred_900``
   * - G12
     - The tile's IR drop at 900 MHz was not derived, so the sum of the levels' drops against 3% was not shown.
     - low
     - The record gives the tile's drop at 900 MHz beside the top's.
     - sign-off's IR checks of ``vred_tile_900`` and ``vred_900``
   * - G13
     - The section read as if every constraint of both modes took 1,111 ps, the APB reset's bound and the shift
       budgets included.
     - low
     - The text names the functional constraints only; ``rst_apb_n`` keeps one pclk period and the shift mode its
       10 ns clocks.
     - sign-off's sdc and clocks checks in both modes
   * - G14
     - The section said that the slice placement fixes the top's inject registers, which are not among the
       top's slices.
     - low
     - The sentence is dropped.
     - none needed
   * - G15
     - Paths through the SRAMs rest on their typical-only view, and the section did not mark them.
     - low
     - Sign-off marks them as estimates, and the record carries that note.
     - sign-off's slack check of ``vred_900``
   * - G16
     - The section did not say what CI runs for the grade.
     - low
     - CI runs the grade's design and bench checks at both levels, the top's mutants and coverage (its RTL
       differs from 1.1's), the reset bench, and the layout of both levels with their placement checks and early
       sign-off checks.
     - ``make ci``

A case of a tree reduction of 4,097 beats, whose last beat with ``op_last`` is dropped, was found not to hold: the
intake closes the reduction at its 4,096th beat, so a later tree reduction on another tag starts and returns
(``test=tree_over`` passed on the design as it stood).

Lower findings were also taken into the plan. Results leave in completion order and the testbench matches them by
tag. The throughput figures are measured after warm-up with round-robin traffic. The clock gates' test enable is
``scan_en``. The platform's SRAM model has the wrong ports, so the project keeps its own model of the Liberty pins,
which returns X for a read and a write of one address in one cycle. The SRAM views are typical-only, so every
figure through an SRAM is an estimate, and the SRAMs' 50 ps input hold needs buffers at their pins. M8 and M9
need a resistance before the flow's drop analysis. The tile's port budgets are derived from the top's, and the
pass-through corridor on M7 is about 50 um wide.
