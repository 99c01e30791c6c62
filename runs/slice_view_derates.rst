Slice views without on-chip variation derates
=============================================

Flat timing of both netlists (``make flat-timing``, slice c3d65cc, top
66ca131) failed hold at FF on 10 paths from top registers into the slice's
input registers, worst -8.3 ps, while the top's sign-off read the same paths
at the slice pins with +7.3 ps. This record traces the 15.6 ps to the slice
views and gives the fix.

The path, both ways
-------------------

``map_data[258]`` (a top register) into ``u_slice4/u_mapbuf.event_id[2]``
through the slice pin ``u_slice4/map_data[2]``, FF, ``func``.

Flat timing (``build/checks/flat_timing/func_FF.paths``)::

   498.1   clock network delay (propagated)        launch, early
   552.3 v u_slice4/hold11015/A                    at the slice pin
   637.8 v u_slice4/u_mapbuf.event_id[2]$_DFF_P_/D  85.5 ps inside, early
   654.4   clock network delay (propagated)        capture, late
     8.0   clock uncertainty
   -18.2   clock reconvergence pessimism
     1.9   library hold time
    -8.3   slack (VIOLATED)

Top with the slice view (same SPEF and constraints as the top's sign-off
run, ``report_checks -path_delay min`` in a scratch session)::

   552.6 v u_slice4/map_data[2] (cmm_slice)        data arrival
   397.1 ^ u_slice4/clk (cmm_slice)                capture, late
     8.0   clock uncertainty
   -18.2   clock reconvergence pessimism
   158.5   library hold time                       the view's check
     7.3   slack (MET)

Flat timing spends 257.3 ps of late clock from the slice pin to the
register and 85.5 ps of early data from the pin to D, so the check it makes
at the pin is 257.3 + 1.9 - 85.5 = 173.7 ps; the view's is 158.5 ps.

Cause
-----

The slice alone at FF, each input launched at the ideal clock edge with no
uncertainty, gives the hold slack at ``map_data[2]`` (rising, falling data):

.. list-table::
   :header-rows: 1

   * - derates
     - hold slack at the pin
     - view's hold check
   * - none
     - -154.80 / -158.46 ps
     - 154.80 / 158.46 ps (equal)
   * - the mode's (0.95 early, 1.05 late)
     - -170.83 / -174.64 ps
     -

``write_timing_model`` leaves the constraints' ``set_timing_derate`` out:
the view's check equals the underated figure to the hundredth of a ps. A
level that reads the view derates the slice's arcs as cells, which covers
the arcs from ``clk`` to the outputs, but a setup or hold check is no cell
delay, and the cell-delay derate of the constraints leaves it as it is. The
checks at the slice inputs were therefore short by the derate on the slice's
clock insertion (about 250 ps at FF) and on its input data paths.

Fix
---

``flow/views.tcl`` (commit 82288d9) times the block in the view session
twice, with the mode's derates and without them, with every input launched
at the ideal clock edge (a port budget that follows a register's clock
would bring that clock path's derate in as well). Each setup and hold check
of the view then moves by the change that the derates make in its pin's
worst slack. Every check of the view is scalar, and the step stops on a
table, on a check type that it does not know, on a check without a timed
path, and on a derate that would make a check better.

From the view logs of the slice (``build/cmm_slice/logs/views_*.log``)::

   views: 540 check values of build/cmm_slice/views/cmm_slice_fast.lib moved by the derates, at most 17.3 ps
   views: 540 check values of build/cmm_slice/views/cmm_slice_slow.lib moved by the derates, at most 30.1 ps
   views: 540 check values of build/cmm_slice/views/cmm_slice_typical.lib moved by the derates, at most 21.9 ps

``map_data[2]`` at FF: hold 154.80 / 158.46 ps before, 170.83 / 174.64 ps
after; setup -134.28 / -137.94 ps before, -118.49 / -122.00 ps after.

The slice's databases are unchanged; only its views are written again. The
top is rebuilt on them from synthesis, since every stage of the top reads
the views.

Result
------

The top rebuilt on the new views (commit 5b4b609; the finish stage's own
changes are in the record *Top hold*) and its sign-off, then
``make flat-timing`` on the final netlists with that run's SPEF:

.. list-table:: Worst slack, the top's sign-off (slice views) against flat timing
   :header-rows: 1

   * - build
     - check
     - top sign-off
     - flat timing
   * - slice c3d65cc, top 66ca131, views without derates
     - hold, FF
     - +7.3 ps
     - -8.3 ps (10 endpoints, total -64.0 ps)
   * -
     - setup, SS
     - +15.1 ps
     - +2.4 ps
   * - slice c3d65cc, views of 82288d9, top 5b4b609
     - hold, FF
     - +10.3 ps
     - +11.0 ps
   * -
     - setup, SS
     - +18.9 ps
     - +6.4 ps

From ``build/checks/flat_timing/summary.txt``::

   mode   corner  setup WNS    setup TNS   hold WNS     hold TNS
   func   SS            6.4          0.0       28.4          0.0
   func   FF          226.9          0.0       11.0          0.0
   func   TT          157.5          0.0       18.0          0.0
   FLAT TIMING PASS

Hold now agrees within 1 ps. Setup does not: on both builds the worst setup
path is the slice output ``res_valid`` of ``u_slice0`` into the merge clock
gate, which the top reads 12.5 ps better with the view than flat timing
does. That path leaves the slice through an arc from ``clk`` to the output,
which the top derates as a cell; the difference was not traced and stays
listed as a weakness.
