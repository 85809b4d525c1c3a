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
