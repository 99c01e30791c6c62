Channel density limits and the legaliser
========================================

The floorplan limits the two map channels to 70% cell density with partial
placement blockages, to keep room for the SRAM hold buffers that come with
hold repair. Global placement kept the channels within the limit, but the
detailed placer treats a partial blockage as a full one::

   Diamond Move Failure:           1004
   Rip-up and replace Failure:     1004
   Total Placement Failures:       1004
   [ERROR DPL-0036] Detailed placement failed.

The 1,004 cells that failed sit in the channels, mostly the read capture
registers, set muxes and repair buffers. The channels are 86 um deep, more
than the legaliser's search of 100 rows (27 um), so the cells in the middle
found no legal row.

Fix
---

The placement script removes the partial blockages after global placement
and before the first legalisation, so the limit shapes the global placement
and no longer binds the legaliser. With that change every cell was legalised,
with a largest move of 10.5 um.

.. list-table::
   :header-rows: 1

   * - blockages at legalisation
     - failed cells
     - result
   * - kept (70% channels)
     - 1,004
     - DPL-0036, stage fails
   * - removed after global placement
     - 0
     - placed, WNS -0.5 ps at SS

Not checked here
----------------

* The channel density after hold repair was not measured. The floorplan check
  counts the room kept for later cells over the whole core, not per channel.
