Hand-off views
==============

``make views THREADS=4`` wrote the hand-off views of the routed tile of 068d19d and the routed top of da60af8 (run
E of top_signoff), on a copy of their build folders. Make was given both ``final.done`` files as old (``-o``),
because the copied hash files name the work tree that built them and would otherwise start the layout again. A
dry run with the same options listed no layout step. The files and their checks are described in the interface
specification, section Integration.

Results
-------

The first run wrote all 22 views and both manifests in 1 min 41 s. The tile's views took 8 s, the top's three
timing views and their corner check 59 s, its two constraint sessions 22 s and its GDS check 9 s. The second run did
nothing and took 0.1 s.

::

    vred_tile in the merged GDS: 125276 shapes on 10 layers, 157061 instances of 173 cells, outline (0,0;58.32,58.32)
    vred_tile in its own GDS: 125276 shapes on 10 layers, 157061 instances of 173 cells, outline (0,0;58.32,58.32)
    cell fakeregfile_128x64 is empty, as allowed
    8 placements of vred_tile
    GDS check passed
    supply pin VDD: 34 strap shapes added, 6280 wire and via shapes taken out, 90 pin shapes
    supply pin VSS: 34 strap shapes added, 6152 wire and via shapes taken out, 91 pin shapes
    signal pins on the west edge: 1070
    abstract check passed
    res_valid  late  662.7  486.2  385.1
    695 outputs compared
    corner check passed

The top's abstract as the layout tool writes it obstructs M8 and M9 over the whole outline, because the grid's
straps count as occupied layers. The view therefore takes the straps and their vias out of the session's copy of
the database and adds the M8 straps to the supply pins before the abstract is written.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Top's abstract
     - As written
     - Hand-off view
   * - M8 and M9
     - obstructed over the outline
     - supply pins only
   * - VDD and VSS pin shapes
     - 56 and 57, on M9
     - 90 and 91, on M8 and M9
   * - Abstract check
     - failed (4 findings)
     - passed

Each check was seen to fail on a bad input:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Input
     - Result
   * - Top's abstract with an M8 obstruction added
     - ``FAIL: 1 obstruction shapes on M8, which must stay free``, exit 1
   * - Top's abstract with ``op_valid`` moved 1 um inside
     - ``FAIL: pin op_valid is off the edges``, exit 1
   * - Top's GDS with the tile's cell emptied
     - five findings (top cells, no layout, shapes, instances, outline), exit 1
   * - Top's timing views with a missing SRAM library
     - the first session stopped, and no timing view of the top was left in place

Not checked
-----------

The views were not read into a chip-level flow. The abstracts' pins were not compared with the pin shapes in the
GDS, and the timing models were not compared with flat timing across the hierarchy. The three SPEF files of each
level are one extraction, since the kit has one set of rules. The SRAM's cells are empty in the merged GDS.
