Continuous integration
======================

``.ci/run`` calls ``make ci`` on a clean clone with an empty home folder. Before 11c0d81 its steps ran one after
the other: a clean clone took 29 minutes on this machine (b57ac2b and da60af8), and the landing check of
44c2117 took 19.4 minutes.

Since 11c0d81 the steps run in three streams side by side, within the machine's 15 cores:

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Stream
     - Cores
     - Steps
   * - ``ci-tile``
     - 4
     - the tile's lock, design and bench checks, mutants, coverage
   * - ``ci-top``
     - 5
     - the top's lock, design and bench checks, mutants, coverage
   * - ``ci-layout``
     - 6
     - the skid depth run, the tile through placement with its equivalence proof, floorplan and early checks,
       the tile's views, the top's synthesized constraints, the top to GDS and its floorplan checks

``checks-selftest`` follows once the three have ended. No step was dropped, and none runs twice.

The first clean clone with the streams (576be3b) failed in 13 minutes: the skid depth run took the seed port
monitor's closing line, which the bench prints after its verdict, for the verdict::

    seed port: seed_ready low for at most 79 cycles while armed, ending at 253.125 ns (bound 151)
    FAIL: ordered workload with SKID_DEPTH = 6

The run now leaves that line out of its verdict check (f3b5210), and the next clean clone passed in 18.4 minutes,
with the last timing checks of a whole sign-off run on four other cores. On 3c1583e, with the machine otherwise idle, a clean clone passed in
14.4 minutes. The top's stream is the longest: its mutant draw took 594 s at 5 jobs, against 141 s for the tile's
at 4.

Release 1.1 adds the ECO configuration's lock, design and bench checks on the patched copy (``make eco-copy``,
then ``signoff run signoff/vred_eco.toml --only lock,design,bench``) at the end of the tile's stream, which
finishes well before the top's. A clean clone of d102aa7 with an empty home folder passed in 15.7 minutes (941 s),
beside the constraint audit of a whole sign-off run on two other cores; the ECO's bench passed 16 of 16 there.

Release 2.0 points the streams at the 900 MHz grade. The tile's stream adds the grade tile's lock, design and
bench checks; the top's runs the 900 MHz top's design and bench checks, mutants and coverage in place of the 1.0
top's (its RTL differs from 1.1's), and keeps the 1.0 top's design and bench checks; the layout stream runs the
reset bench (``make bench-resets``), both levels of the grade to GDS with their placement checks, the tile's
equivalence proof and both early sign-off checks. The self-test of the own checks follows on the grade's layout.

The first clean clone of the new streams (4742c0d) passed every stream and then failed in 990 s::

    make[1]: *** No rule to make target 'build/vred_tile/final.def', needed by 'checks-selftest'.  Stop.

The self-test still read the 800 MHz tile, which the layout stream no longer builds. It now runs on the grade's
layout (dbd7aa2), and a clean clone of dbd7aa2 with an empty home folder passed in 17.1 minutes (1,028 s), beside
the constraint audit of the 2.0 release run and a DRC draw on ten other cores. The top's mutant draw took 594 s
at 5 jobs.

Releases 1.2 and 2.1 run the bench checks of both grades: the tile's stream those of ``vred_tile`` (with its
mutants and coverage) and ``vred_tile_900``, the top's those of ``vred`` and ``vred_900`` (with the 900 MHz top's
mutants and coverage), and the layout stream the reset bench on both grades' RTL before the 900 MHz layout. The
first clean clone (9d14b14) failed in 1,392 s, since all three streams made the grades' copies of the sources at
once and raced on their hash files::

    mv: cannot stat 'build/g800/copy.hash.new': No such file or directory
    make[1]: *** [Makefile:223: ci-top] Error 2

The other two streams passed, and the layout stream's 900 MHz top came out with the same routed netlist as the
record run's (SHA-256 of final.v 2f84a2ef...). The copies are now made once before the streams (81f78d1), and a
clean clone of 81f78d1 with an empty home folder passed in 22.4 minutes (1,346 s), beside the constraint audit of
the 900 MHz top's sign-off.

A clean clone of 9616b93 (the 900 MHz top from the constraints that count the tiles' registers into the budgets'
mean) with an empty home folder passed in 42.8 minutes (2,567 s) on this machine, with nothing else running but
for the first three minutes, in which an aborted clone in another folder was still ending. Its self-test failed
the new tile comparison on its bad bar, as it must. The run's time was not broken down by stream.
