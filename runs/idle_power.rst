Idle power breakdown
====================

The idle power check gave one ratio per level and no reason for it. We added
a breakdown of the idle standard-cell power by where it is spent in the clock
network, on the builds of commit 09e5f21.

Classification
--------------

Each power session walks the clock network from the ``clk`` port, across the
slice boundaries, and sorts every standard cell into one of five classes,
each at the top or in a slice by its parent instance:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - class
     - cells
   * - ``tree_free``
     - buffers and inverters that no clock gate precedes (slice free-running
       branch, top trunk, entry line and free-running register tree)
   * - ``registers_free``
     - registers clocked with no gate on their path
   * - ``gates_first``
     - the first clock gate on each path (in a slice the root gate and the two
       boundary data gates, at the top its 55 gates)
   * - ``tree_gated``
     - buffers, inverters and gates behind a gate
   * - ``logic``
     - every other cell, gated registers included

No instance name is used. Buffers and inverters come from the Liberty function
flags, a register from the Liberty's clock pin flag, and a gate from its arcs:
a setup check from the clock pin and a combinational arc from it to an output.
The walk ends at the clock pins of the SRAMs and the PHY, whose power stays
apart. The session stops when the clock reaches any other pin, when a cell
drives a clock net but the walk did not reach it, or when the classes sum to
more than 0.1% off the sequential, combinational and clock groups of
``report_power``. Per-instance power comes from ``sta::instance_power``.

Runs
----

``make idle-power THREADS=3 CHECKS=build/checks_idle`` ran the workload on the
final netlists (``BENCH PASS``) and wrote both windows' activity, which is
byte for byte the activity of the earlier own-checks run. All four power
sessions then stopped::

   cmm_slice load: power session sta failed (Error: power.tcl, 2 missing sign-off report: .../signoff/cmm_slice/report.json)
   IDLE POWER FAIL

A new slice sign-off run on another build had emptied the 09e5f21 slice
sign-off folder a few minutes before. The check failed as it must when its
inputs are gone, and it could not be repeated on this build afterwards.

The same four power sessions had been run earlier, outside the make target,
on the same activity while that folder was intact, and the summary step of
``run.tcl`` was then run alone on their results (``build/checks_idle/breakdown``)::

   cmm_slice at TT: idle 0.240 mW, full load 5.179 mW
   cmm_slice: idle standard-cell power is 4.6% of full load (limit 15.0%)
   cmm_slice: of the idle power, free-running branches 80.0%, first clock gates 0.5%
   sorell_cmm at TT: idle 3.380 mW, full load 57.919 mW
   sorell_cmm: idle standard-cell power is 5.8% of full load (limit 15.0%)
   sorell_cmm: of the idle power, free-running branches 87.3%, first clock gates 0.8%, top logic 0.6%
   IDLE POWER PASS

As a cross-check, ``power.tcl`` in its final form was also run on the
hand-off netlists and SPEF of both levels, which come from the same two
databases, with the activity of the failed run above
(``build/checks_idle/breakdown/handoff_views``). Every figure of all four
sessions came out the same to the last digit.

With the limit set to 1% the summary step ends ``IDLE POWER FAIL`` on both
levels. A power result without the breakdown lines fails on the missing keys,
and with ``SLICE_SIGNOFF`` pointing at a missing folder the whole check ends
``IDLE POWER FAIL`` on ``missing sign-off report``.

.. list-table:: Idle power of the chip at TT (``sorell_cmm``, flat)
   :header-rows: 1

   * - class
     - where
     - cells
     - load (mW)
     - idle (mW)
     - share of idle
   * - ``tree_free``
     - top
     - 151
     - 1.307
     - 1.307
     - 38.7%
   * - ``tree_free``
     - slices
     - 240
     - 1.492
     - 1.492
     - 44.1%
   * - ``registers_free``
     - top
     - 88
     - 0.116
     - 0.112
     - 3.3%
   * - ``registers_free``
     - slices
     - 32
     - 0.045
     - 0.042
     - 1.2%
   * - ``gates_first``
     - top
     - 55
     - 0.167
     - 0.020
     - 0.6%
   * - ``gates_first``
     - slices
     - 24
     - 0.056
     - 0.009
     - 0.3%
   * - ``tree_gated``
     - top
     - 768
     - 4.327
     - 0.002
     - 0.1%
   * - ``tree_gated``
     - slices
     - 4,576
     - 11.438
     - 0.007
     - 0.2%
   * - ``logic``
     - top
     - 12,191
     - 10.634
     - 0.022
     - 0.6%
   * - ``logic``
     - slices
     - 174,256
     - 28.341
     - 0.369
     - 10.9%

Findings
--------

The gates work. Behind them the tree and the registers draw 0.4 mW in idle
against 54.7 mW under load, and about half of that is leakage. What is left is the clock
that never stops:

* Each slice's free-running branch is 30 cells, and 22 of them are the BUFx12
  delay buffers that balance the branch against the gated tree (the slice
  clock tree record). The branch toggles every cycle and draws 0.186 mW per
  slice, 78% of the slice's idle power.
* The top's free-running tree is 151 buffers (100 BUFx12, 34 BUFx4, 14 BUFx8,
  3 BUFx16f) and draws 1.307 mW.

Smaller delay cells on the slice branch would cut the idle figure most. The
target is met with a wide margin, so we made no change.

.. list-table::
   :header-rows: 1

   * - level
     - before (own-checks)
     - after
   * - ``cmm_slice``
     - 4.6%, no breakdown
     - 4.6%, free-running 80.0%, first gates 0.5%
   * - ``sorell_cmm``
     - 5.8%, no breakdown
     - 5.8%, free-running 87.3%, first gates 0.8%, top logic 0.6%

Not checked
-----------

* ``make idle-power`` did not complete on this build with the breakdown. Its
  figures above come from the power sessions and the summary step run apart,
  on the activity of a complete workload run. The next full build must run
  the check whole.
* Idle power is measured at TT only. The activity comes from a simulation
  without cell delays, so glitch power is left out.
* SRAM and PHY power are outside the figure, as the target asks.
* The slice's two boundary data gates count with its root gate as first gates.
  The 24 first gates of the slices together take 0.3% of the chip's idle
  power.

Final builds
------------

``make idle-power`` on the final builds (slice c3d65cc, top 7078092) passed
in one run, workload and power sessions together::

   cmm_slice at TT: idle 0.285 mW, full load 5.256 mW
   cmm_slice: idle standard-cell power is 5.4% of full load (limit 15.0%)
   cmm_slice: of the idle power, free-running branches 83.5%, first clock gates 0.4%
   sorell_cmm at TT: idle 3.965 mW, full load 59.782 mW
   sorell_cmm: idle standard-cell power is 6.6% of full load (limit 15.0%)
   sorell_cmm: of the idle power, free-running branches 89.2%, first clock gates 0.7%, top logic 0.7%
   IDLE POWER PASS

The chip's ratio rose from 5.8% to 6.6%, with the longer top tree and its
split leaves on the free-running registers.

The top of 66ca131, with the finish-stage ECO, gave in the same way
(own-checks on slice c3d65cc and top 66ca131)::

   sorell_cmm at TT: idle 3.968 mW, full load 59.821 mW
   sorell_cmm: idle standard-cell power is 6.6% of full load (limit 15.0%)
   sorell_cmm: of the idle power, free-running branches 89.2%, first clock gates 0.7%, top logic 0.7%
   IDLE POWER PASS

The top of 5b4b609, rebuilt on the derated slice views, gave (own-checks on
slice c3d65cc and top 5b4b609)::

   sorell_cmm at TT: idle 3.909 mW, full load 60.193 mW
   sorell_cmm: idle standard-cell power is 6.5% of full load (limit 15.0%)
   sorell_cmm: of the idle power, free-running branches 88.9%, first clock gates 0.7%, top logic 0.9%
   IDLE POWER PASS
