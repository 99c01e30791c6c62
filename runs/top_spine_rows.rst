Spine rows at the slice edges
=============================

The first sign-off of the top found eight shorts, all between the ``VSS`` M2
rail of a spine row and a slice obstruction::

   routing: 8 shorts, VSS M2 rail against cmm_slice obstructions at y 150.115 and 190.625 um

Cause
-----

The floorplan cut the rows under the slice rows with keep-out boxes that
ended exactly on the slice edges. The first spine row above the south slices
and the last one below the north slices therefore started on a slice edge,
and their rails, centred on the row boundary, lay half over the slice. The
slice abstract obstructs M1 and M2 up to its edge, so the rails shorted to it.
The same rails had no via to the M5 straps over the slice, which also left
that row with the 16% ``VSS`` drop of the first sign-off.

Fix
---

The slice-row keep-outs are now taken from the placed slice instances' boxes
and reach one row (``floorplan(slice_row_inset)``) into the spine, so no row
and no rail touches a slice. The spine loses two of its 150 rows.

We judged the fix on the floorplan database with a scratch query of rows and
M1 and M2 rail shapes against the slice boxes:

.. list-table::
   :header-rows: 1

   * - floorplan
     - rows touching a slice
     - M1 and M2 rail shapes over a slice
   * - keep-outs on the slice edges (09e5f21)
     - 8
     - 16
   * - keep-outs one row into the spine
     - 0
     - 0
