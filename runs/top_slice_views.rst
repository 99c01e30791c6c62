Top placement on views of a routed slice
========================================

The trial top placement ran on slice views typed from the plan's figures
(see the trial record). This run replaced them with views written by
``flow/views.tcl`` (one session a corner) from a routed slice database, and
took ``sorell_cmm`` through synthesis, floorplan, global placement and
detailed placement with the common stage scripts.

The slice database was the first routed slice, before the macro stacks got
their gap. Its outline, pin edge and ports are the same as the current
floorplan's, but it still carried 12 M4 spacing markers at the lowest SRAM
pins and had not been through finishing. The views are therefore a stand-in
for timing and placement at this stage only, and every figure below that
crosses a slice pin is an estimate.

From the floorplan and placement reports::

   die                641.358 x 340.740 um
   macros             159143.7 um2
   cells after scan   1521.3 um2 (3307 flops)
   utilisation        74.39% planned, 74.33% placed now
   [INFO GPL-0101]    Iter: 280, overflow: 0.190

.. list-table::
   :header-rows: 1

   * - slice views
     - stage
     - WNS at SS, func (ps)
     - TNS (ps)
   * - trial, from the plan's figures
     - placed
     - +19.9
     - 0
   * - written from the routed slice
     - placed
     - +92.5
     - 0

The worst paths are the result port registers to ``result_data``, two cells
deep, against the 420 ps output budget with ideal clocks::

   slack    depth  startpoint                          endpoint
   92.5     2      u_merge.result_data[56]$_DFF_P_/QN  result_data[56]
   145.9    2      result_valid$_DFF_P_/QN             result_valid
   153.1    9      u_cfg.bad_cand[7]$_SDFFE_PN0P_/QN   u_cfg.bad_cand[6]$_SDFFE_PN0P_/D

Not done or not checked here
----------------------------

* Clocks were ideal, so the output slack does not yet include the tree's
  offset from the mean arrival at the port registers.
* Five repair buffers on the spine are over the 320 ps slew limit by up to
  35 ps after placement.
* The top's own three scan chains are not stitched yet.
* The clock tree, routing and sign-off of the top were not run on these
  views.
