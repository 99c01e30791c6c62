Slice size for both window edges
================================

We synthesised ``cmm_slice`` with the flow's own synthesis script for both
values of ``WINDOW``, once with the default (3) and once with ``CMM_WINDOW``
defined as 2, to choose the window that comes nearer the planned 22,000 cells
per slice (*Sorell-CMM design specification*, Main figures).

.. list-table::
   :header-rows: 1

   * - WINDOW
     - cells
     - flops
     - clock gates
     - cell area (um2)
   * - 3
     - 14,785
     - 2,225
     - 11
     - 1,819.2
   * - 2
     - 11,092
     - 2,137
     - 11
     - 1,433.4

Cell area is the standard-cell area at SS in RVT, before the scan swap and
without the 17 SRAMs. The lines from the synthesis statistics::

   WINDOW 3:  14785  1819.22 cells
               2225   648.81   DFFHQNx1_ASAP7_75t_R
   WINDOW 2:  11092  1.43E+03 cells
               2137  623.149   DFFHQNx1_ASAP7_75t_R

* ``WINDOW`` = 3 is nearer 22,000 cells, so the slice is built with it, as
  the plan expects.
* Both counts are well under the estimate. The floorplan is sized from the
  measured area, so the slice outline comes out smaller than the planned
  130 x 156 um (see the placement record).
* The ``WINDOW`` = 2 netlist was synthesised only. It was not placed.
