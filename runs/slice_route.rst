Routing the slice
=================

Four routes of ``cmm_slice`` decided the stack of the map SRAMs, the hold
margin and the setup margin of the flow. The figures are from the slow corner
for setup and the worst corner for hold, on parasitics extracted from the
routed layout with the kit's extraction rules, in ``func``.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - router markers
     - setup WNS (ps)
     - hold WNS (ps)
   * - 1
     - SRAMs abutted in their columns
     - 12
     - -44.6
     - -44.3
   * - 2
     - 0.48 um gap between stacked SRAMs
     - 0
     - +1.2
     - -12.5
   * - 3
     - hold margin 25 ps (was 10)
     - 0
     - -3.2
     - -4.4
   * - 4
     - setup margin 15 ps on global routes
     - 0
     - +17.2
     - -2.8

Run 4 was built from an empty build folder, ``make ci-place`` and then
``make cmm_slice-views cmm_slice-image``, in 33 minutes on 4 threads.

SRAM stack
----------

The first route kept 12 markers through 64 iterations, all of one kind::

   Viol/Layer          M4
   Metal Spacing       12

Each sits between the lowest pin of a map SRAM (``rd_out[0]``, 48 nm above
the macro edge) and the M4 obstruction of the macro below it, on banks 1 to 3
of every column. The floorplan now leaves 0.48 um (ten M4 tracks) between
stacked macros, and the router finished clean after three iterations. The 63
extra iterations of the first run had cost an hour, so detailed routing is
now capped at 20.

Margins
-------

* The routed hold misses of runs 2 and 3 sit at the boundary input registers
  of the map port and at the first flop of scan chain 0, whose clocks arrive
  about 50 ps after the mean arrival that the port delays count from. Global
  routing had left them 13 ps positive, and extraction took 20 ps more. Hold
  is now repaired with a 25 ps margin. The remaining miss is::

     Startpoint: scan_in[0] (input port clocked by clk)
     Endpoint: u_mapbuf.map_in_data[6]$_DFF_P_
     -2.8   slack (VIOLATED)

* Setup after extraction came out 5 ps worse than on global routes, on the
  window select of ``cmm_window`` (``s8_window_b[0]`` to
  ``u_window.s9_rows_b[47]``, 18 cells). Setup is now repaired on global
  routes with a 15 ps margin. The worst path of run 4 is 19 cells deep, from
  ``s8_words_a[77]`` to ``u_window.s9_rows_a[8]``, at +17.2 ps.
* A repair round on the routed database was tried after run 2. It inserted
  171 hold buffers, and the incremental detailed route then stopped with
  ``[ERROR DRT-0206] checkConnectivity error`` (a crash in an earlier attempt).
  The flow has no such round. The routed timing is reported, not repaired.

Run 4
-----

* 17,652 RVT, 1,360 LVT and 349 SLVT cells (1.8% SLVT, fill and taps aside).
* Design area 9,694 um2 over a core of 17,957 um2, 54.0% with the SRAMs and
  taps.
* Register clocks at SS between about 530 and 570 ps on placement estimates,
  SRAM branch 85 ps ahead of the register mean on global routes.

Not checked here
----------------

* Global routing wrote no congestion report, so no overflow figure was
  recorded.
* Hold in ``shift`` was not reported separately. The flow repairs the shift
  paths with the scan enable released in the ``func`` session.
* The SRAM figures rest on their typical-only view with a 10% derate and are
  estimates.
