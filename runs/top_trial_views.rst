Top floorplan, grid and placement on trial slice views
======================================================

No slice abstract existed yet, so we took ``sorell_cmm`` through synthesis,
floorplan, grid, global and detailed placement and a first clock tree with
trial slice views in a scratch build. The trial LEF has the outline of the
current slice floorplan (124.416 x 149.040 um), its ports on the south edge on
M5 and its supply straps on M6 at 5.4 um. The trial Liberty gives every slice
input 300 ps of setup and every output 300 ps from the clock pin. The PHY used
its own views. Every figure below rests on these views and is an estimate.

Floorplan
---------

The die is derived from the views by ``flow/sorell_cmm/floorplan.tcl``::

   floorplan: die 641.358 x 340.740 um, slice 124.416 x 149.040 um, channel 10.368 um, spine 40.500 um

.. list-table::
   :header-rows: 1

   * - item
     - x (um)
     - y (um)
   * - PHY, R0
     - 1.080 to 61.080
     - 80.448 to 260.448
   * - PHY halo, no rows, hard blockage
     - to 71.080
     - 70.448 to 270.448
   * - south slices 0 to 3, MX
     - 95.472, 230.256, 365.040, 499.824
     - 1.080 to 150.120
   * - spine
     - 71.080 to 640.278
     - 150.120 to 190.620
   * - north slices 4 to 7, R0
     - as the south row
     - 190.620 to 339.660
   * - east room for the output register
     - 624.240 to 640.278
     - full height

All 154 top ports sit on the east edge within 20 um of the spine centre
(170.37 um), clock in the middle, alternating M4 and M6. Utilisation is 74.4%
of the core, almost all of it slices.

Power grid
----------

The first mesh (M8 and M9 straps of 1.6 um every 8 um per net, M7 every
5.4 um) read 2.6% on VDD in OpenROAD's static analysis, well over the 1.8%
share of the top. We widened the mesh and doubled M7 over the slices, where the
top routes little. Feed points are the bumps of ``flow/sorell_cmm/bumps.toml``.

.. list-table:: Worst static drop, typical corner, 0.7 V
   :header-rows: 1

   * - grid
     - outline
     - VDD
     - VSS
     - VDD_PHY
   * - mesh 1.6 um / 8 um, M7 5.4 um
     - 130 x 155.5 trial
     - 2.56%
     - 2.37%
     - 0.86%
   * - mesh 1.6 um / 8 um, M7 2.7 um
     - 130 x 155.5 trial
     - 2.05%
     - 2.10%
     - 0.86%
   * - mesh 2.0 um / 6.0 um, M7 5.4 um
     - 130 x 155.5 trial
     - 1.82%
     - 1.60%
     - 0.52%
   * - mesh 2.0 um / 6.4 um, M7 2.7 um over slices
     - 130 x 155.5 trial
     - 1.33%
     - 1.57%
     - 0.61%
   * - same, floorplan only
     - 124.4 x 149.0
     - 1.76%
     - 1.82%
     - 0.76%
   * - same, cells placed
     - 124.4 x 149.0
     - 1.77%
     - 2.20%
     - 0.76%

The analysis draws each slice's 74 mW at a single node. With cells placed,
the VSS peak (15.4 mV) sits in the last spine row at the pin edge of slice 4,
next to where that current is injected. The slice nodes themselves stay under
12.8 mV. The sign-off drop with the real slice abstract has not
been run.

Placement
---------

The first placement failed only on scan ports in ``func``::

   -248.5   6      scan_in[0]                 u_slice0/scan_in[0]
   -191.5   3      u_slice4/scan_out[0]       scan_out[12]

Each scan port lies up to 540 um from its slice, and a chain leaves a slice
through a lockup latch on the falling edge, so these paths cannot meet the
470 ps and 420 ps port budgets. The ``func`` constraints now drop the setup
check from ``scan_in`` and to ``scan_out`` (hold stays), since ``scan_en`` low
deselects every SI pin and nothing samples ``scan_out`` outside ``shift``.

.. list-table:: SS, ``func``, placement parasitics, ideal clock
   :header-rows: 1

   * - run
     - stage
     - WNS (ps)
     - TNS (ps)
   * - before the scan exceptions
     - placed
     - -248.5
     - -3424.8
   * - after
     - global placement
     - -56.2
     - -596.2
   * - after
     - placed
     - +19.9
     - 0.0

The worst remaining path runs from the channel-8 capture register through the
kind and sector decode to ``cand_valid[7]``.

Clock tree
----------

The first tree with ``flow/sorell_cmm/clock.tcl`` put the top registers at a
mean of 862 ps and the slice pins at 554 ps, which with an assumed 300 ps slice
tree is within its 10 ps tolerance. Setup after the tree was -192.0 ps, on the
candidate bus into slice 3, whose trial arcs ignore the slice's real clock
latency. Hold met with 8.3 ps.

Not checked
-----------

* The top's own scan flops are not stitched (the common stitcher starts every
  level at chain 0), so the constraint check reports their 3,307 SI pins as
  unconstrained endpoints and fails.
* The floorplan check has no targets for the top yet.
* No routing, no sign-off timing, IR or DRC. The early sign-off run on the
  placed trial database passed its lock, placement, exceptions, constrained
  and sdc checks, with no slice Liberty to judge paths through the slices.
