Routing the top
===============

The first route of ``sorell_cmm`` to GDS, on the views of the signed-off
slice, with the balanced tree of the top clock tree record. It is the first
full pass at this level, built by ``make sorell_cmm-final`` on 4 threads.

Detailed routing
----------------

Global routing wrote no congestion report, so no overflow figure was
recorded. Detailed routing took about 70 minutes, most of it in the first
two passes::

   [INFO DRT-0199]   Number of violations = 7237.   (0th pass, 21:43)
   [INFO DRT-0199]   Number of violations = 1072.   (1st, 28:27)
   [INFO DRT-0199]   Number of violations = 726.
   [INFO DRT-0199]   Number of violations = 19.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.

All the top's signals run in the spine, along which 449 mm of wire lie, 172 mm
of it on M2 and 145 mm on M4. The slices block M1 to M6, so the spine and the
10 um channels carry every horizontal wire, and M7 took only 0.2 mm.

SPEF node names
---------------

The first final stage read its own SPEF with over a thousand warnings::

   [WARNING STA-1652] build/sorell_cmm/6_final.spef line 862153, pin clkbuf_entry_0:192 not found.

The clock script names every net it adds after its buffer, so a reader takes
the net's internal nodes for pins of the buffer and drops those parasitics.
That left 45 clock nets (entry line, slice trunk and gate delay chains)
without wires in the report, which then showed setup -25.2 ps and hold
-30.4 ps. The top's routed-database script now renames those nets, and the
report reads setup +10.8 ps and hold -2.5 ps. Renaming at the source would
change the tree stage and was left for the next rebuild of the top.

Sign-off
--------

``signoff run signoff/sorell_cmm.toml`` on this build, the first whole run at
this level:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - cause
   * - electrical
     - 30 pins over the slew limit at SS, worst 0.435 ns against 0.32 ns
     - long spine nets driven by placement buffers; repair at routing saw
       global routes only
   * - slack
     - hold -2.5 ps at FF in both modes, 3 endpoints
     - scan paths from the PHY interface registers into the map stations
   * - clocks
     - clock slew 169.6 ps at TT against 60 ps, 80 of 3,310 pins
     - the free-running top registers hang on mid-level tree nets along the
       spine, two of them behind long-wire buffers that repair put on
       clock nets
   * - ir
     - VDD 2.64%, VSS 16.05% against 1.8%
     - the VSS peak (112 mV) sits on a cell in the spine's last row at the
       north slices' edge (154.1, 190.62 um)
   * - routing
     - 8 shorts of the VSS M2 rail with slice obstructions
     - the spine's edge rows end exactly on the slice edges, so their rails
       overlap the slices' bloated obstructions, at 150.115 and 190.625 um
   * - lvs
     - 8 shorts, one a slice, such as ``res_data[191]`` to ``stat_set0[6]``
     - each slice drives its two constant outputs (``res_data[95]`` and
       ``stat_set0[0]``) from one tie net, so the two top nets meet inside
       the slice. The slice's own LVS cannot see this.
   * - crossings
     - three groups had no entry
     - listed since (lockup of the scan input in func, two tied slice bits);
       a run of that check alone passed

Everything else passed, DRC (on the deck's 455 sampled windows), levels,
equivalence, gate-level simulation, bench, coverage and mutants among it::

   SIGNOFF FAIL sorell_cmm (not signed off): 22 passed; failed: crossings, routing, ir, lvs, slack, clocks, electrical, record
   figures: ... synth_cells=8220 ... setup_slack_ns=0.012454 hold_slack_ns=-0.002473 ...

Record had no row yet. The figures were then recorded with a run of the
checks that make them (``--only ... --record``).

With the crossings listed and the figures recorded, a second whole run on
the same build ended open, with every remaining miss in ``signoff/pending``::

   SIGNOFF OPEN sorell_cmm (not signed off): 24 passed; open: routing, ir, lvs, slack, clocks, electrical

Next
----

* Inset the spine's rows from the slice edges by a rail width, which clears
  the shorts and should reconnect the edge rows' ground.
* Give the free-running registers a leaf tree of their own, and keep repair
  off clock nets.
* Repair slew with a margin at routing. A scratch route of the same tree
  database with ``repair_design -slew_margin 25 -cap_margin 20`` at routing
  repaired 263 nets (60 before), routed clean, and its final report showed 7
  pins over the slew limit at SS (worst 332 ps) against 30 (worst 435 ps),
  with hold -2.8 ps on one path. That build was not judged by sign-off.
* Name the clock script's nets apart from their buffers at the source.
* Give each constant output of the slice its own tie cell.
