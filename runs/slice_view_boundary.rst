Slice views at the slice boundary
=================================

The top reads each slice through its Liberty view. After the input checks
were given the derates (record *Slice views without on-chip variation
derates*), flat timing of both netlists and the top's sign-off on the view
still disagreed on the worst setup path across the boundary. That path is
the slice output ``res_valid`` of ``u_slice0`` into the enable of the merge
clock gate, at +6.4 ps flat and +18.9 ps in the top's sign-off (SS,
``func``). This record traces the difference and gives the fix in
``flow/views.tcl``.

All figures are from the slice built at c3d65cc and the top built at
5b4b609. Its databases were not rebuilt. The top was timed in OpenSTA
sessions that read the top's sign-off netlist and SPEF, the kit Liberty and
``constraints/sorell_cmm_func.sdc`` with propagated clocks, once on the
slice views and once flat in the way ``make flat-timing`` reads both levels.
These comparison scripts are scratch scripts and are not in the repository.
On the old views they give the sign-off's worst setup (+18.91 ps) and flat
timing's (+6.42 ps) exactly. Their FF hold on the view (+10.04 ps) is
0.26 ps below the sign-off's, because sign-off reads its own copy of the
sequential Liberty.

The path, element by element
----------------------------

SS, ``func``, ``u_slice0/res_valid`` to ``u_merge.u_merge_gate.u_icg/ENA``.
Times in ps. The launch is counted from the top clock buffer
``clkbuf_slice_column_0``, because the flat run has no arrival at the slice
pin itself.

.. list-table::
   :header-rows: 1

   * - element
     - flat
     - old view
     - new view
   * - clock at ``clkbuf_slice_column_0/Y``
     - 596.94
     - 597.71
     - 597.71
   * - to the slice output driver: top wire, slice tree (409.90), clock to
       output and two cells (flat); top wire (6.16) and the view's arc
     - 583.22
     - 571.67
     - 583.94
   * - top wire and ``place5236`` to its output
     - 35.84
     - 34.12
     - 34.13
   * - rest of the data path to ``ENA``
     - 423.12
     - 423.13
     - 423.12
   * - capture clock at the gate, uncertainty, CRPR (28.88), setup
     - same
     - same
     - same
   * - slack
     - 6.42
     - 18.91
     - 6.63

The capture side, the CRPR and the derates at the top are the same in both
runs. Most of the difference lies in the view's arc from ``clk`` to
``res_valid``, which was 11.6 ps short. The other 1.7 ps is in the top wire
and the first top buffer, which get a sharper edge from the view than from
the slice's output buffer. That part stays after the fix, where the arc is
0.7 ps long.

Cause
-----

* Clock slew. ``write_timing_model`` times the block at the slews set in
  its session. The view session drops ``set_driving_cell`` (the driver would
  be counted into every arc), so ``clk`` had an ideal edge. The top drives
  the slice clock pins with about 40 ps at SS (41.7 ps at ``u_slice0/clk``),
  which slows the first buffers of the slice tree. The slice alone at SS
  gives 568.08 ps from ``clk`` to ``res_valid`` with an ideal edge and
  581.56 ps with 47 ps, both derated. Every clock-to-output arc, and every
  input check, was written at the wrong clock slew. The input checks were
  also written with ideal data slews, where the top delivers about 40 ps on
  the paths traced here.
* One arc for setup and hold. The view has one delay per arc, and the
  top derates it by 0.95 for hold and 1.05 for setup. The slice's early path
  to an output is shorter than its late one even before any derate (at SS,
  ``res_valid`` gives 515.56 ps early and 541.03 ps late, underated, from
  other pin capacitances and slews in early and late analysis). A single
  arc set for setup therefore gives the early arrival about 22 ps late at
  SS, and the top reads output hold optimistic by as much. The old
  view's output hold agreed better than that only because its missing clock
  slew made the arc short.
* The output arcs already carried the derates correctly. The late arc scaled
  by the top's 1.05 reproduced the slice's derated late arrival to 0.01 ps at
  SS.

Fix
---

``flow/views.tcl`` (commit a9b9ab4) now writes each view as follows.

* The model is written at clock slews of 10, 20, 40 and 80 ps with data at
  40 ps, and at data slews of 10, 20, 80 and 160 ps with the clock at 40 ps,
  eight ``write_timing_model`` runs in one session. Output arcs become
  tables over clock slew and load. Input checks become tables over clock
  and data slew, taken as the sum of their change with each slew. Written
  directly at five crossed slew pairs (for example 80 and 160 ps, and 10 and
  10 ps), the model's checks differ from the tables by less than 0.005 ps at
  SS and FF on all 540 check values.
* Each clock-to-output arc is written twice, as a late copy and an early
  copy. The early copy is set so that the reader's early cell derate gives
  the slice's derated early arrival, and the late copy does the same for the
  late arrival. OpenSTA keeps only the first of two arcs that are otherwise
  equal, so the early copy carries ``sdf_cond : "early"``. With both copies
  loaded, the top takes the late one for setup and the early one for hold.
* The derate shift of the input checks is unchanged in method. It is now
  taken at the nominal slews (40 ps on clock and data).
* The step stops when the constraints give no early and late cell derate,
  when an output has no timed path, when an early copy would be later than
  the late one, and on any arc or table form that it does not know. With the
  cell derates taken out of a copy of the slice constraints, the view step
  stopped as intended (exit 1, no view written)::

     Error: views.tcl, 125 views: no early and late cell derate in the mode's constraints

From the view sessions::

   views: 540 check values of build/cmm_slice/views/cmm_slice_slow.lib moved by the derates, at most 31.3 ps
   views: 252 output delays in a late and an early copy, at most 32.6 ps apart
   views: 540 check values of build/cmm_slice/views/cmm_slice_fast.lib moved by the derates, at most 18.2 ps
   views: 252 output delays in a late and an early copy, at most 15.2 ps apart

Writing the three views twice gave the same files byte for byte.

Result
------

Worst slack across the boundary, ``func``, in ps. "Outputs" are slice
outputs into top registers and gates, and "inputs" are top registers into
slice inputs. The scan ports are listed apart, because they run to and from
top ports.

.. list-table::
   :header-rows: 1

   * - corner
     - check
     - path
     - flat
     - old view
     - new view
   * - SS
     - setup, outputs
     - ``u_slice0/res_valid`` to the merge gate
     - 6.42
     - 18.91
     - 6.63
   * - SS
     - hold, outputs
     - ``u_slice6/res_data[5]`` to ``merged_data[5]``
     - 132.56
     - 145.68
     - 134.21
   * - SS
     - setup, inputs
     - ``cand_data[1]`` to ``u_slice7/cand_data[1]``
     - 85.29
     - 90.22
     - 87.04
   * - SS
     - hold, inputs
     - ``cand_data[44]`` to ``u_slice0/cand_data[44]``
     - 134.00
     - 128.80
     - 134.07
   * - FF
     - setup, outputs
     - ``u_slice0/res_valid`` to the merge gate
     - 343.65
     - 349.75
     - 344.32
   * - FF
     - hold, outputs
     - ``u_slice2/res_data[5]`` to ``merged_data[5]``
     - 77.52
     - 84.10
     - 78.43
   * - FF
     - setup, inputs
     - ``cand_data[48]`` to ``u_slice3/cand_data[48]``
     - 462.58
     - 468.42
     - 463.47
   * - FF
     - hold, inputs
     - ``map_sof[4]`` to ``u_slice4/map_sof``
     - 20.64
     - 21.56
     - 20.40
   * - SS
     - hold, ``scan_in`` port to slice
     - ``scan_in[23]`` to ``u_slice7/scan_in[2]``
     - 120.56
     - 81.17
     - 83.58
   * - FF
     - hold, ``scan_in`` port to slice
     - same
     - 52.11
     - 10.04
     - 13.88

Apart from the scan ports, every worst path agrees within 1.8 ps at SS and
FF, where the old views were up to 13.1 ps apart. The scan ports are
explained below.

``signoff run signoff/sorell_cmm.toml --only parasitics,slack`` on the
top's database of 5b4b609 with the new views gave::

   PASS  parasitics   3 of 3 items passed, 163 s
   PASS  slack        30 of 30 items passed, 163 s
   figures: period_ns=0.941 setup_slack_ns=0.006632 hold_slack_ns=0.010997

The top's sign-off now reads +6.6 ps setup and +11.0 ps hold, against flat
timing's +6.4 ps and +11.0 ps. A second run with ``--only
macros,corners,electrical,clocks,constrained`` passed all five checks on the
new views.

Every boundary pin, one by one
------------------------------

The worst setup and hold slack through each of the 2,128 boundary pins of
the eight slices was compared between the two runs, 4,128 checks in all.
The 40 pins with no timed path (``scan_en``, the tied outputs
``res_data[95]`` and ``stat_set0[0]``, and ``cand_data[63:62]``) are
untimed in both runs.

.. list-table:: Checks whose slack differs by more than 5 ps from flat timing
   :header-rows: 1

   * - class
     - checks
     - old view, SS
     - old view, FF
     - new view, SS
     - new view, FF
   * - top registers into slice inputs
     - 2,112
     - 1,491
     - 1,143
     - 2
     - 0
   * - slice outputs into top registers and gates
     - 1,968
     - 1,965
     - 1,623
     - 55
     - 81
   * - ``scan_in`` and ``scan_out`` through top ports
     - 48
     - 48
     - 48
     - 48
     - 48

With the new views, the two input checks over 5 ps are the hold of
``cand_data[56]`` in ``u_slice3`` and ``u_slice7`` (+6.4 and +6.3 ps, with
469 ps of slack). The output checks are set out below. The scan checks move
by 36.1 to 39.0 ps, the inputs to less slack and the outputs to more.

What is left
------------

* Scan ports. The port delays of the top count from the mean register
  clock arrival (``at_mean_arrival``). Flat timing counts the slices'
  registers in that mean, and the top on views counts its own registers
  only. The reference pin of ``scan_in[23]`` is
  ``u_slice1/s6_bounds[18]$_DFF_P_/CLK`` at 873.97 ps flat and
  ``u_distrib.g_map[2].chain_word[171]$_DFF_P_/CLK`` at 837.42 ps on views,
  36.55 ps apart at SS. Every ``scan_in`` and ``scan_out`` path moves by that
  amount, and the check at the slice pin agrees within 0.6 ps. The
  difference is in the constraints' reference, not in the view.
* Outputs with long top wires. On the pins above, the output buffer
  inside the slice drives a long top net (``u_slice3/stat_set1[2]``:
  31.1 fF, 220 ps slew at the first top buffer in flat timing). Flat timing
  drives the whole net from the slice's ``BUFx4``. The view drives the top
  part from a table that was characterized into a lumped load, and reads
  a smaller slew at the top buffer (162 ps, falling) and an arrival 15.1 ps
  earlier at its output. On these pins the view reads up to 14.6 ps (SS) and
  19.5 ps (FF) more setup slack than flat timing, and up to 13.7 ps less hold
  slack. Only ``u_slice3/stat_set1[2]`` was traced element by element. The others were
  matched by class (``res_data``, ``stat_set0`` and ``stat_set1`` with large
  top loads), not one by one. The least flat slack among them is 180.5 ps
  for setup (SS) and 134.8 ps for hold (FF), so no worst path is affected.
* Clock pin load. The view's ``clk`` is a lumped 6.93 fF. Flat timing
  sees the slice's clock net through its wire resistance, so the top's
  column buffers run about 1.2 ps faster in flat timing. This is most of
  the 1.75 ps left on the SS input setup path.

Not run
-------

* TT was not compared. The TT view was written and read, and no figure
  from it is given here.
* The ``shift`` mode, which reads the same views, was not compared with flat
  timing.
* The top was not rebuilt on the new views. Its database of 5b4b609 was
  timed on them. A top rebuilt on these views can place and repair
  differently.
* ``make flat-timing`` and the full top sign-off were not run again. The
  flat figures come from the comparison sessions, which give the same worst
  slacks as ``make flat-timing`` on these builds.
* The clock-tree insertion arcs of the view (``min_clock_tree_path`` and
  ``max_clock_tree_path``) are scalars at the nominal 40 ps clock slew and
  carry no derate. They were not compared with flat timing.
* The early copy depends on the reader's cell derate matching the slice's
  own (0.95 and 1.05). A reader with other derates gets a different early
  and late arrival.
