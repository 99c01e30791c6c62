Top power mesh
==============

The first sign-off of the top read a worst drop of 2.64% on ``VDD`` (18.4 mV
at ``u_slice0``) and 16.05% on ``VSS`` against the top's 1.8% share. The
``VSS`` figure came from the spine rows that touched the slices (see the
spine row record). Without it, ``VSS`` read 13 to 18 mV at the slices, like
``VDD``.

Cause
-----

We rebuilt the grid on the floorplan database and solved it with the
sign-off's layer resistances and the per-slice current (110 mW, 157 mA).
With the old grid the study gave 18.4 mV, the sign-off's figure. Setting
layers to zero resistance, one group at a time, located the drop:

* 11.7 mV spreading from the feed points through M9, V8 and M8
* 1.7 mV in the V7 cuts and 0.6 mV in the V6 cuts
* 4.4 mV below M8, mostly along the slice M6 pins

The sign-off enters each slice's current on the slice's vertical centre line,
once for each of its 27 M6 supply pins, so the mesh has to carry 157 mA out of
that line. The old 40 um bump array and 6.4 um M8 and M9 pitch took no account
of where that line lies.

Fix
---

The mesh is registered to the slices (derivation in the specification, Power
grid, Mesh derivation): bump columns at a third of the slice column pitch with
one on every slice centre line, M9 seven times a bump column at the deck's
2 um maximum, 20 um pads centred between a ``VDD`` and a ``VSS`` strap, M8 2 um
on a 6 um pitch, and M7 over the slices on a 1.6 um pitch, a ``VDD`` and a
``VSS`` strap either side of the centre line.

.. list-table:: Study on the floorplan database, worst ``VDD`` drop
   :header-rows: 1

   * - grid
     - ``VDD``
   * - old grid
     - 18.4 mV (2.63%)
   * - M7 beside the centre line, bump columns on the centre lines, feed
       points every 2 um
     - 12.4 mV
   * - M9 on the bump columns, 20 um pads
     - 10.4 mV
   * - M8 on a 6 um pitch
     - 9.8 mV
   * - M7 on a 1.6 um pitch over the slices
     - 8.7 mV (1.24%)

A 4.6 um M9 gave 9.65 mV in the study but breaks the deck's 2 um width limit
(M9.W.5), which the LEF does not state, and was dropped.

Not checked here
----------------

* Bump and electromigration current limits (25.6 mA a ``VDD`` bump).
* The pad size and bump pitch are assumptions until a package exists.
* The study spread the top's own 17 mW over its rows.

Result
------

The sign-off of the routed top read the drops that the study gave
(``build/signoff/sorell_cmm`` on the builds of commits 5b5ed2e and 7078092,
which share the grid)::

   VDD      Worstcase IR drop: 8.68e-03 V  Percentage drop: 1.24 %
   VSS      Worstcase IR drop: 8.50e-03 V  Percentage drop: 1.21 %
   VDD_PHY  Worstcase IR drop: 4.39e-03 V  Percentage drop: 0.63 %

.. list-table::
   :header-rows: 1

   * - rail
     - top before
     - top after
     - slice (c3d65cc)
   * - ``VDD``
     - 2.64%
     - 1.24%
     - 0.42%
   * - ``VSS``
     - 16.05%
     - 1.21%
     - 0.41%
   * - ``VDD_PHY``
     - 0.71%
     - 0.63%
     - none
