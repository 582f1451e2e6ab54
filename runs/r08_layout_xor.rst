Layout XOR of A1 against A0
===========================

A1 may differ from A0 only at M1 and above. ``scripts/layout_xor.py``
compares two GDS files of one level layer by layer and is run with the
KLayout Python module (``$PYTHON_EXE``). It flattens each layer of both files
in tiles of 100 um, takes the XOR of the two regions in each tile, and adds
up the area of the difference. Text labels are compared by string and
position. The layer names come from the kit's own KLayout layer files, and
the script stops if those do not name 18/0 as V0, 19/0 as M1 and 20/0 as M2.
Only M1 to M9 and V1 to V9 (every datatype) may differ. A difference on any
other layer fails the comparison, which covers V0, the front-end layers, the
cell boundary and layers that the kit does not name.

No A1 GDS exists yet, so the script was shown on copies of the working
build's routed A0 GDS (run 6). Each copy was read and written again with
``klayout.db`` after one change:

- a spare gate moved by one site. In the slice this is ``spare_6_nor2``
  (``NOR2xp33``), taken from x 53.082 to 53.136 um. In the top the same
  instance was moved inside the ``ddp_slice`` cell, so it moves in all four
  slices and the comparison must look through the hierarchy.
- one M2 wire of 4 x 0.018 um added in the top cell, 10 um from the lower
  left corner of the outline.

The moved spare in the slice gives these lines::

    differs  18/0 (V0 drawing): 0.002556 um2, 0 labels, BELOW M1
    differs  19/0 (M1 drawing): 0.020628 um2, 0 labels, allowed
    differs  19/251 (M1 pin): 0.000000 um2, 10 labels, allowed
    ...
    16 of 34 layers differ
    LAYOUT XOR FAIL: layers below M1 differ: 1/0 (well drawing), ...

The added wire gives::

    differs  20/0 (M2 drawing): 0.072000 um2, 0 labels, allowed
    1 of 34 layers differ
    LAYOUT XOR PASS: differences only at M1 and above

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Change
     - Layers that differ
     - Verdict (exit status)
     - Time, memory
   * - ``ddp_slice``
     - spare gate moved
     - 14 below M1 (well, fin, gate, gate cut, active, both selects, LIG,
       LISD, V0, SDT, boundary, two pin label layers), M1 and its pins
     - fail (1)
     - 1.0 min, 0.45 GB
   * - ``ddp_slice``
     - M2 wire added
     - M2 only, 0.072 um2
     - pass (0)
     - 1.0 min, 0.45 GB
   * - ``ddp_top``
     - spare gate moved in ``ddp_slice``
     - the same 16 layers, each with four times the slice's area (V0
       0.010224 um2)
     - fail (1)
     - 20.8 min, 2.1 GB
   * - ``ddp_top``
     - M2 wire added
     - M2 only, 0.072 um2
     - pass (0)
     - 18.2 min, 2.1 GB

Both top runs flatten the assembled top with all five partitions in it, 41
layers in 20 tiles. A one-site move shows on every front-end layer, even on
the periodic fin and gate layers, because the cell's edges and its local
interconnect no longer line up with the neighbours.

Not checked
-----------

The real A1 GDS of each level has still to be compared once the ECO scripts
have written it. The moved gate overlaps a filler cell, which does not
matter to the XOR but makes the copy illegal. Instance names and other GDS
properties are not compared, so a renamed cell that keeps its shapes passes.
The top holds a layer 31/0 that the kit does not name (one box over the
notch). It is treated as below M1 and did not differ here.
