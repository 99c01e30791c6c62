Clock distribution of release 1.1
=================================

Release 1.0 signed off both levels with the register clocks spread over
249.9 ps across the levels at SS, against the 30 ps of the specification
(Clocking, Balance). Its top registers hung on one tree that the tree builder
grew from the middle of the spine over the 55 gates, the gates' groups were
pulled together by chains of delay buffers in front of the gates, and the
slice trunk was held back by five delay buffers to meet them. The clock
arrived 0.9 to 1.1 ns after ``clk``.

Release 1.1 replaces that with the distribution of the specification
(Clocking, Distribution and Budget): a trunk of equal stages from ``clk`` to
a tap at each slice column, the slice pins on equal stubs from their tap,
and the top's registers on region lines from the same taps. The slice tree
was balanced again inside (runs/slice_clock_tree.rst, last section).

What was built
--------------

* Trunk: four BUFx16f repeaters from the port to the middle of the four
  columns, a branch buffer for each pair of columns and a BUFx16f tap at each
  column, on the spine centre line, with a non-default rule of double width
  and spacing on all eleven trunk nets.
* Regions: every top gate is first placed at the centre of its registers and
  given one leaf level (one leaf buffer for every 30 um bin, eight registers
  at least). The sinks then belong to the nearest column, and in the first
  column also to a north, spine or south band: seven regions. Each region has
  a line of BUFx4 delay buffers from its tap, a gated tree over its gates'
  clock pins and a free-running tree behind a further line, both built by
  the tree builder from their sinks alone.
* Balance, on global routes with the clock wires scaled by 0.77 and 0.68:
  region lines to the mean slice register clock, then rounds of gate and leaf
  sizing, one trim cell in front of a gate that stays early at its smallest
  size, and one level up the region tree for a gate that stays late at its
  largest size.
* The PHY clock pin has a line of its own from the end of the first
  column's spine line, long enough to meet the mean of the PHY interface
  registers.

Two faults of the first script
------------------------------

* A master swap made through the database alone left the timer with the old
  cell's delays in the same session, so the balance read trims that had not
  taken effect. Cells now change size through the timer (``replace_cell``).
* A change to the tree drops the parasitics of the nets that it touches until
  they are estimated again. The first balance measured each gate right after
  changing its neighbours on the same net, which read whole branches 45 to
  50 ps early, and the trims swung back and forth. Every pass now measures
  all cells before it changes any, and every change is routed incrementally
  before the next measurement.

Tree stage
----------

Judged on the placed top of release 1.0 (its slice views) before the final
slice existed:

.. list-table::
   :header-rows: 1

   * - balance
     - top register clocks at the tree stage
     - hold buffers at the tree stage
   * - release 1.0 tree
     - spread over 222 ps (sign-off, routed)
     - 3,393
   * - new distribution, balanced on placement estimates
     - 764.6 to 830.8 ps (66 ps) on placement estimates; 679.8 to 747.1 ps
       (67 ps) on scaled global routes
     - 2,608
   * - new distribution, balanced on scaled global routes (built)
     - 702.7 to 754.6 ps (52 ps) on scaled global routes
     - 2,165

The balance on placement estimates left the regions up to 40 ps apart once
read on global routes, so the built script balances on global routes. It
takes about nine minutes at eight threads.
