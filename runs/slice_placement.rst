First placement of the slice
============================

This run took ``cmm_slice`` (``WINDOW`` = 3) through synthesis, floorplan,
scan swap, global placement, chain stitching and detailed placement with
``make cmm_slice-place``, and through the CI check with ``make ci-place``.

Outline
-------

The floorplan is sized from the measured cell area, with flops counted as their
scan twins, plus room for the cells that come later: four hold buffers on each
of the 1,306 SRAM inputs, one scan hold buffer for every three flops, and one
BUFx12 for every 16 flops in the tree. From the floorplan report::

   die                124.416 x 149.040 um
   core               122.256 x 146.880 um, 17957.0 um2
   cells after scan   1981.4 um2 (2225 flops)
   macros             7182.9 um2
   taps               82.8 um2
   later cells        467.0 um2 (1306 SRAM inputs)
   utilisation        54.10% planned, 51.50% placed now

.. list-table::
   :header-rows: 1

   * - item
     - plan
     - this run
   * - outline (um)
     - about 130 x 156
     - 124.4 x 149.0 (1:1.198)
   * - cells after scan (um2)
     - about 3,100
     - 1,981
   * - map channels (um)
     - 14
     - 14.8
   * - utilisation
     - 54%
     - 54.1% with the room kept for later cells

The slice comes out about 6 um narrower and 7 um lower than the outline that
the top is planned for, because the netlist has 14,785 cells where the plan
assumed 22,000.

Timing and scan
---------------

At SS in ``func``, with parasitics estimated from placement and ideal clocks:

.. list-table::
   :header-rows: 1

   * - step
     - WNS (ps)
     - TNS (ps)
   * - global placement and electrical repair
     - -1.9
     - -3.1
   * - detailed placement and setup repair
     - -0.5
     - -0.5

The worst paths run from the registered window offsets through the row select
of ``cmm_window`` into the row registers, 19 to 22 cells deep::

   slack    depth  startpoint                   endpoint
   -0.5     20     s8_window_b[7]$_DFF_P_/QN    u_window.s9_rows_b[8]$_DFF_P_/D
   1.5      19     s8_window_b[7]$_DFF_P_/QN    u_window.s9_rows_b[9]$_DFF_P_/D
   5.9      19     s8_window_a[11]$_DFF_P_/QN   u_window.s9_rows_a[48]$_DFF_P_/D
   7.8      21     s8_window_b[9]$_DFF_P_/QN    u_window.s9_rows_b[38]$_DFF_P_/D

Every register was swapped for its SDFH twin (2,225 flops) and stitched into
three chains of 741, 742 and 742 flops. The Vt mix after placement is RVT
91.4%, LVT 8.6% and SLVT 4 cells, all LVT and SLVT from repair buffers and
resizing. The target for this stage, WNS no worse than -47 ps, is met.

The CI check passed in both modes: every constraint name matched, no endpoint
was unconstrained, the macros were legal and every supply pin was on its net.
The floorplan check passed at the target utilisation of 54% within 1.5 points
(54.7% with the room kept for later cells). The CI target took 2 min 12 s from
an empty build folder on 4 threads.

The figures are those of the rebuild after the SRAM stack gap of the routing
record. The first run, with abutted SRAMs, placed at -0.5 ps after global
placement and +0.6 ps after detailed placement on the same paths.

Not checked here
----------------

* The window select is the slice's critical stage with no margin at
  placement. It is an RTL matter, passed on as found.
* Clocks were ideal. Skew, hold and routed parasitics come with the later
  stages.
