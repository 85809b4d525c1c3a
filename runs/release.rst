Release 1.0
===========

Release 1.0 is commit 42c05ce. It was built and signed off once more from a clean checkout, with build/ linked to
an empty folder, by ``make signoff SIGNOFF_FLAGS=--release``: both levels from the sources to GDS with their views
and pictures, the tile's whole sign-off with the release bars, then the top's beside the own checks. The make
ended with status 0 after 90 minutes on 11 jobs.

::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS vred_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS vred: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    checks-tile passed
    checks-top passed
    checks-selftest passed

With the release bars nothing may be open, and the record check compares every main figure with runs/signoff.csv
as the clean rebuild of 3ffc79a wrote it; all of them lie within its 2%. The routed netlists of both levels are
identical to those of that rebuild (the same SHA-256 of final.v at each level), so the figures of the clean rebuild
in top_signoff and tile_signoff, and the own checks in own_checks, stand for the release:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Tile
     - Top
   * - Setup slack, SS
     - +42.4 ps
     - +99.5 ps
   * - Hold slack, FF
     - +13.2 ps
     - +7.5 ps
   * - Port skew, SS
     - 7.5 ps
     - 54.4 ps (bound 62.5 ps)
   * - IR drop (VDD)
     - 0.20%
     - 1.60%
   * - Power at TT on ``workload``
     - 4.55 mW
     - 228.2 mW
   * - Cells, buffers and ties aside
     - 10,177
     - 89,055
   * - Die area
     - 3,401.2 um2
     - 69,372.6 um2

Sign-off's deck draws 145 of the top's 722 windows in each run. ``signoff run signoff/vred.toml --only drc
--seed 3`` on the same layout drew another 145 and found no marker outside the rules that stock blocks break too,
as did ``--seed 2`` on run E's layout (da60af8). The other windows were not checked.

The views of the release are those that the make wrote into build/views/; their manifests name 42c05ce.
