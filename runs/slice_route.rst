Routing the slice
=================

Six routes of ``cmm_slice`` decided the stack of the map SRAMs, the hold and
setup margins of the flow, the port buffers and scan-enable repair of the
placement, and the free-running clock branch. The figures are from the slow
corner for setup and the worst corner for hold, on parasitics extracted from
the routed layout with the kit's extraction rules, in ``func``.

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
   * - 5
     - port buffers on the scan ports, scan-enable hold repair, hold margin 40 ps
     - 0
     - +10.8
     - -0.4
   * - 6
     - two delay buffers off the free-running clock branch
     - 0
     - +5.1
     - +2.6
   * - 7
     - SRAM column buffers 4 um into their channels, no maximum delay on the released scan enable
     - 0
     - -25.5
     - not read
   * - 8
     - setup margin 50 ps on global routes
     - 0
     - +7.2
     - +12.2 (sign-off)

The table gives the flow's own report after extraction. Sign-off read run 5
at +10.8 ps setup and +1.1 ps hold. Runs 4 and 5 were built from an empty
build folder, ``make ci-place`` and then ``make cmm_slice-views
cmm_slice-image``, in 33 and 34 minutes on 4 threads.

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
  was then repaired with a 25 ps margin, 40 ps from run 5. The miss that
  remained in run 4 was::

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

Sign-off on run 4
-----------------

``signoff run`` on timing and layout failed on four counts that the flow
caused:

* ``scan_en`` and ``scan_out[2:0]`` had no port buffer. ``buffer_ports`` skips
  an input held by case analysis and an output that a tie drives, which the
  scan outputs are until stitching.
* Hold in ``shift`` missed by 72.5 ps from ``scan_en`` to the SE pins of the
  map input registers. The flow released the scan enable for repair without
  an input delay, so its tree was never timed for hold.
* The router check found 9,434 markers, 8,139 of them Min_Area on M2, on a
  database that the router had left clean. The final stage extracted before
  it wrote the database, which drops the router's patches.
* The clock check found three port registers too far from the mean (below).

For run 5 the placement buffers ``scan_en`` with the enable released, the
stitcher puts a buffer on every scan port that has none, the released enable
gets the shift mode's minimum input delay of 0, the final stage writes the
database before extraction, and the hold margin is 40 ps. ``signoff run``
with placement, macros, grid, routing, drc, lvs, corners, parasitics, slack,
clocks, electrical, sdc, constrained, exceptions and size then passed every
check but one::

   PASS  routing      6 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   FAIL  clocks       9 of 10 items passed
         fail port_skew/func/SS/clk: 0.051375 ns (at most 0.04705),
         map_active$_SDFF_PN0_/CLK at 0.512, mean 0.4606; 3 of 257 port registers over
   figures: setup_slack_ns=0.010814 hold_slack_ns=0.001129

The other failures of that run were pending rows with nothing left under
them. For run 6 the clock script takes two of the builder's delay buffers off
the free-running branch (see the clock tree record). The same sign-off checks
then all passed but for pending rows with nothing left under them::

   PASS  clocks       10 of 10 items passed
   figures: setup_slack_ns=0.005118 hold_slack_ns=0.002515

Run 6
-----

* 20,184 RVT, 1,371 LVT and 544 SLVT cells (2.5% SLVT, fill and taps aside).
  The hold buffers of the tree stage (over 2,000 with the 40 ps margin and
  the scan-enable tree) are most of the growth from run 4.
* Design area 9,881 um2 over a core of 17,957 um2, 55.0% with the SRAMs and
  taps, one point over the target and within the floorplan check's 1.5.
* SRAM branch 93 ps ahead of the register mean on global routes.
* The worst setup path runs from ``map_active`` to an SRAM address,
  ``u_mapbuf.set_ram[1].bank_ram[1].u_copy_b.u_sram/addr_in[3]``, 17 cells,
  +5.1 ps. In run 5 the four free-running registers (``map_active``,
  ``in_valid``, ``reset_n``, ``reset_tail``) arrived 51 ps after the mean
  register clock at SS, 4 ps over the specification's 5% of the period.

Runs 7 and 8: the whole sign-off run
------------------------------------

The first whole ``signoff run`` of run 6 failed on three checks. Structure
listed the lockup latches, the unread kind bits of the slice bus word and
two constant outputs (the result kind bit and bit 0 of set 0's event id),
all of which the design intends, and which now stand under ``[[allow]]``.
The record check had no row yet. The static drop failed::

   fail drop/VDD: 0.72986 % (at most 0.7), 5.11 mV at sram_clkbuf_column_4 (93.366, 114.75)

The power grid record had put that spot at 0.69%. Sign-off takes cell power
from the workload, so the column clock buffers, which toggle every cycle,
count in full there. Each column buffer stood 1 um from its macro's pins,
where the rows start at the halo and the nearest M5 strap has lost its rail
vias. Run 7 puts them 4 um into the channel, past the first whole strap. The
worst drop fell to 0.42% on both rails, now at the SRAMs::

   drop/VDD 0.41686 % (at most 0.7), 2.92 mV at u_mapbuf.set_ram[0].bank_ram[2].u_copy_a.u_sram (9.44, 92.976)

Run 7 also left out the released scan enable's maximum input delay (see the
top clock tree record), which reruns the slice from its floorplan. Its
extracted setup fell to -25.5 ps on ``map_active`` to the copy-B SRAM
addresses, which had read +15.0 ps on global routes, so extraction was 40 ps
slower there. Run 8 raises the setup margin on global routes to 50 ps, and
the extracted slack came back to +7.2 ps in the flow's report.

``signoff run signoff/cmm_slice.toml`` on run 8 (recorded with
``--record`` in ``runs/signoff.csv``) then passed whole::

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   figures: ... setup_slack_ns=0.012607 hold_slack_ns=0.012237 ...
   SIGNOFF PASS cmm_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The mutant scores were 28 of 30 in all and 17 of 20 on control, and the
utilisation 55.2% with the SRAMs and taps (22,391 placed cells, fill aside).

Not checked here
----------------

* Global routing wrote no congestion report, so no overflow figure was
  recorded.
* The trim of the free-running branch is a fixed count taken from run 5's
  extracted figure, not a measurement, so a changed tree can need another.
* Hold in ``shift`` was not reported separately. The flow repairs the shift
  paths with the scan enable released in the ``func`` session.
* The SRAM figures rest on their typical-only view with a 10% derate and are
  estimates.
