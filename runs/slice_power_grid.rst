Static drop of the slice grid
=============================

We estimated the static drop of the routed slice (runs 5 and 6 of the routing
record, which gave the same figures)
with OpenROAD's ``analyze_power_grid`` at the typical corner, 0.7 V, fed at
the M6 straps that are the block's supply pins. The SRAMs drew their
specification's figures (3 mW for each map SRAM, 6 mW for the path table) and
the standard cells 20 mW shared by cell area, 74 mW in all::

   VDD  Worstcase IR drop: 4.83e-03 V   Percentage drop  : 0.69 %
   VSS  Worstcase IR drop: 3.82e-03 V   Percentage drop  : 0.55 %

.. list-table::
   :header-rows: 1

   * - net
     - worst drop (mV)
     - share of 0.7 V
     - slice limit
   * - VDD
     - 4.83
     - 0.69%
     - 0.7%
   * - VSS
     - 3.82
     - 0.55%
     - 0.7%

The grid's derivation in the power grid script put the drop under an SRAM at
about 0.3%. The worst points are elsewhere, at the first cells of the rows
beside the east edge of map column B1 (93.4, 114.8 um) and of column A1,
where the rows start just clear of the halo and the nearest M5 strap loses its
rail vias (``PDN-0195`` at the row ends). The column clock buffers of the SRAM
branch sit there too.

Not checked here
----------------

* This is an estimate. Cell power was spread by area rather than taken from a
  workload, so clock buffers are under-counted, and the SRAM power rests on
  the specification's figures.
* VDD is 0.01 points under its share. On the same placement, M6 straps every
  2.7 um read 0.65% and 0.216 um M5 straps 0.90%, so neither was taken.
  Moving the M5 straps clear of the channel edges was not tried.
* Sign-off's own ir check was not run on this database.
