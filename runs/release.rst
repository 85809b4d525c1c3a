Releases
========

Release 2.0
-----------

Release 2.0, the 900 MHz grade, is commit 6585769, the commit that holds the record of its sign-off figures. Its
RTL is that of release 1.1 with the patch in grade900/, and both of its levels are new layouts at 1.111 ns in the
outlines and pins of 1.1 (grade900).

Release run
~~~~~~~~~~~

A clean clone of 6585769, with build/ linked to an empty folder, ran ``make signoff SIGNOFF_FLAGS=--release``: the
routed levels of releases 1.0 and 1.1 rebuilt from their own sources and compared with the released netlists, both
levels of the grade from the sources to GDS with views and pictures, the tile's whole sign-off, and the top's
beside the own checks on the grade's layout and the reset bench. It ended with status 0 after 93 minutes (5,604 s)
on 11 jobs::

    build/vred_tile/final.v: OK
    build/vred/final.v: OK
    build/eco/final.v: OK
    SIGNOFF PASS vred_tile_900: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS vred_900: 31 passed; not applicable: antenna, rebuilt, faults
    checks-tile passed
    checks-top passed
    checks-selftest passed

The release bars held at both levels, nothing was open, and the record check found every figure within its
bound of the committed record (19 of 19 at the tile, 20 of 20 at the top). The top's levels check passed on the
tile's run of the same sources. The three SHA-256 checks are those of runs/releases.sha256: the routed netlists
of the 1.0 tile, the 1.0 top and the 1.1 ECO top came out byte-identical to the released ones. The grade's routed
netlists and DEFs are identical to those of the record run (final.v of the top 0908c6c7..., of the tile
d0746624...; the top's DEF 20b5a3d0...), and its GDS differs from the record run's only in the date fields of its
records. The reset bench passed its 10 runs. The figures are in grade900, section Sign-off records, and did not
move from the record run.

Release 1.1
-----------

Release 1.1 is commit ae69dee, the record commit that follows the clean run below. Its RTL and testbench are
those of release 1.0 with the patches in eco/, and its top is the ECO on the 1.0 routed database (eco).

Clean run
~~~~~~~~~

A clean clone of 9c5b118, with build/ linked to an empty folder, ran ``make signoff``: both levels from the
sources to GDS, the 1.0 top, the ECO on it with its equivalence proof, the views and pictures, the tile's whole
sign-off, and the ECO top's beside the own checks on its layout. It ended with status 0 after 97 minutes (5,799
s) on 11 jobs::

    SIGNOFF PASS vred_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS vred_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    checks-tile passed
    checks-top passed
    checks-selftest passed

The 1.0 top that the make rebuilt on the way has the same routed netlist as release 1.0 (SHA-256 of final.v
6693b6b0...). The record run wrote 18 figures of ``vred_eco`` to runs/signoff.csv, and the tile's figures did not
move. The own checks ran on the ECO's layout (``make checks-eco``): flat setup +43.1 ps and hold +7.6 ps in both
modes, all 40 chains shift, every control output known after the power-up reset, SLVT 2.4%, utilization 54.3% of
the synthesized patched netlist and 60.2% routed, channels 4.32 um, outline 2.00:1, slices 1,605 of 1,605.

Release runs
~~~~~~~~~~~~

The record was committed, and the same checkout, moved to that commit with its build kept, ran ``signoff run ...
--release`` for each level. The tile passed::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS vred_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The first release run of the ECO's top was started beside the tile's and failed two checks::

    FAIL  levels       0 of 1 items passed, 0 s
            fail vred_tile: no run of its own has judged this GDS; see 'signoff help levels'
    FAIL  record       19 of 20 items passed, 0 s
            fail power_mw: 191.73, recorded as 228.15 (within 4.56)

While the tile's run was in progress its folder held no finished run, so the top found neither the tile's
verdict nor its power, and counted the eight tiles at nothing: 228.15 - 191.73 = 36.42 mW, eight times the tile's 4.55 mW. Every
other check passed. The top's run needs the tile's finished run, as the levels section of sign-off's help says. It
was run again once the tile's had ended, and passed in 66 minutes (3,944 s) on 14 jobs::

    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS vred_eco: 31 passed; not applicable: antenna, rebuilt, faults

DRC
~~~

Sign-off draws 145 of the top's 722 windows a run. The default draw of the clean run checked one of the four
windows that the ECO touches, and ``--only drc --seed 4`` and ``--seed 5`` on the same layout checked the other
three, each with no marker outside the rules that stock blocks break too (eco, section DRC windows)::

    PASS  drc          3 of 3 items passed, 1237 s      (--seed 4)
    PASS  drc          3 of 3 items passed, 1121 s      (--seed 5)
    window 37,14 at (360.481, 138.069) um: checked by build/signoff/vred_eco/drc; 1 items: net _055319_
    window 37,15 at (360.481, 147.932) um: checked by build/signoff/vred_eco.drc_seed4/drc; 56 items: ...
    window 37,16 at (360.481, 157.794) um: checked by build/signoff/vred_eco.drc_seed5/drc; 26 items: ...
    window 37,17 at (360.481, 167.656) um: checked by build/signoff/vred_eco.drc_seed4/drc; 2 items: ...
    windows drawn: 295
    checked: 4 of 4

The script places each clip by the median centre of its layers, which is ambiguous for a clip over a macro with
few top-level shapes (seed 5 placed two of its clips in one window), so the union of 295 windows is approximate.
The remaining windows, about 427, were not checked on the 1.1 layout.

Figures
~~~~~~~

The figures of the ECO's release run, beside the 1.0 top's release run. The tile's are those of 1.0.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Top 1.0 (42c05ce)
     - Top 1.1 (ae69dee)
   * - Setup slack, SS
     - +99.5 ps
     - +99.5 ps
   * - Hold slack, FF
     - +7.5 ps
     - +7.5 ps
   * - Port skew, SS, TT, FF
     - 54.4, 35.5, 25.9 ps
     - 54.4, 35.5, 25.9 ps
   * - Clock latency and skew, SS
     - 476 ps, 88.4 ps
     - 476 ps, 88.4 ps
   * - IR drop, VDD and VSS
     - 1.60%, 1.48%
     - 1.60%, 1.48%
   * - Power at TT on ``workload``
     - 228.2 mW
     - 228.1 mW
   * - Cells, buffers and ties aside (synthesized)
     - 89,055
     - 89,273
   * - Placed cells, cell area
     - 108,673, 18,327.10 um2
     - 108,673, 18,327.18 um2
   * - Wire length
     - 1,359,850 um
     - 1,359,896 um
   * - Coverage, lines and branches
     - 99.4%, 99.7%
     - 99.4%, 99.7%
   * - Mutants, all and control
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20
   * - DRC markers beyond the stock rules
     - 0
     - 0

The views of the release are those that the clean run wrote into build/views/; the ECO top's manifest names
9c5b118, and the tile's views are those of 1.0.

Release 1.0
-----------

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
