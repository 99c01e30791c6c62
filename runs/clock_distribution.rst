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

Routing and finish
------------------

* The routing stage stopped with 24 rect-only markers, all on the trunk nets
  (``clkbuf_tap_0_net``, ``clkbuf_tap_1_net``, ``clkbuf_tap_3_net`` and
  ``clkbuf_trunk_4_net``, on M4 to M6), where the double-width wires met the
  vias at the taps and at the centre. The finish stage, which routes the
  whole top again after its repair, now gives the trunk double spacing only,
  and that route ended with no marker.
* The finish stage read 427 register clock pins over 55 ps of slew at TT on
  extracted parasitics: the balance had held the slew to 58 ps at SS on the
  scaled global routes, which extraction does not bear out. The stage first
  sized up the 17 clock buffers that drove them, and put a buffer in front
  of each of the 109 pins still over the limit. Those 109 registers (among
  them the result registers of the merger) became the latest of the top.

On the top's own extraction with the slice views (SS, late derate), the final
database has::

   top registers  768.8 to 878.7 ps (first and 99th percentile 776.7 and 866.0)
   109 registers behind a finish-stage clock buffer  829.2 to 878.7 ps
   slice clock pins  379.7 to 389.0 ps
   PHY clock pin  773.0 ps

The slice pins of the second and third columns arrive about 8 ps after those
of the first and fourth: the routed trunk is not as even as its equal stages
and wire lengths promise, since the router takes different layers on the two
sides.

Skew across both levels
-----------------------

``make skew`` on the final builds (slice 97361fc, top d4fa377 with the finish
stage of 9577e52) at SS::

   group        sinks    min ps   mean ps    max ps
   top           3310     768.0     797.6     877.9
   u_phy            1     772.2     772.2     772.2
   u_slice0      2228     747.9     759.0     770.3
   u_slice2      2228     757.0     768.2     779.5
   u_slice4      2228     747.7     758.9     770.2
   u_slice6      2228     756.8     767.9     779.2
   skew across both levels: 130.2 ps over 21135 sinks (limit 30.0 ps)

The fourth attempt misses the 30 ps, at 130.2 ps against 249.9 ps before.
Each stage of the budget (specification, Clocking, Budget) takes:

.. list-table::
   :header-rows: 1

   * - stage
     - allowed
     - measured
   * - port to tap, tap to slice pin
     - 2 ps and 2 ps
     - 9.3 ps over the eight slice pins: the second and third columns
       arrive about 8 ps after the first and fourth
   * - slice, pin to register
     - 12 ps
     - 22.5 ps in each slice
   * - slice mean to the target
     - 4 ps
     - the slice registers' mean (759 to 768 ps) lies about 35 ps before
       the top registers' (797.6 ps): the top was balanced to a slice
       insertion of 396 ps behind its pin, and flat timing gives the slice
       about 379 ps
   * - tap to top register
     - 26 ps
     - 768.0 to 877.9 ps (110 ps); 780.7 to 819.6 ps (39 ps) between the
       5th and 95th percentile; the 109 registers behind a finish-stage
       clock buffer are the latest, 829 to 878 ps

What the figures point to:

* The top's target takes the slice insertion measured on the slice alone,
  whose constraints drive ``clk`` through a port driver. In the chip a
  BUFx16f tap drives it over 20.5 um, and the slice registers arrive about
  17 ps sooner. The target should come from the slice's view at the tap's
  slew.
* The balance held the leaves to 58 ps of slew at SS on scaled global
  routes, and extraction then put 427 register clock pins over 55 ps at TT.
  The leaves need a limit that holds on extraction, and a leaf that is still
  over in the finish stage should be split rather than each register
  buffered.
* The trunk's equal stages do not give equal arrivals once routed. Its nets
  need fixed layers, or the taps a trim of their own.
* The slice's own 22.5 ps needs a leaf trim on extracted parasitics
  (runs/slice_clock_tree.rst).

Not run or not checked: the skew at FF and TT, the release run from a clean
clone, and the hand-off views of this build (``make handoff``).

The scan-shift simulation failed once on this top, because the bench's model
of the kit's clock gate has only ICGx1 and ICGx3 and the balance now uses
ICGx2 and ICGx5 too. models/kit_icg_sizes.v gives the other sizes, each
behaving as ICGx1, and the check then ran.

Before and after
----------------

``make clock-figures`` on the builds of release 1.0 (slice c3d65cc, top
5b4b609) and of release 1.1 (slice 97361fc, top d4fa377 with the finish
stage of 9577e52). Arrivals are at SS with the late derate, flat across both
levels; power is at TT from ``make idle-power``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - top gated registers, mean (min to max)
     - 949.1 ps (883.5 to 1,019.9)
     - 797.5 ps (768.0 to 877.9)
   * - top free-running registers
     - 1,012.1 ps (977.8 to 1,133.4)
     - 798.5 ps (776.2 to 823.9)
   * - PHY clock pin
     - 945.8 ps
     - 772.2 ps
   * - slices, means (all registers)
     - 1,002.0 to 1,011.1 ps (983.4 to 1,038.9)
     - 758.9 to 768.2 ps (747.7 to 779.5)
   * - skew across both levels
     - 249.9 ps
     - 130.2 ps
   * - OCV pessimism, worst cross-level setup path (SS)
     - 92.8 ps (slack 6.4 ps)
     - 76.0 ps (slack 33.7 ps)
   * - OCV pessimism, worst cross-level hold path (FF)
     - 47.1 ps (slack 20.6 ps)
     - 27.2 ps (slack 46.2 ps)
   * - clock buffers, top / slice
     - 875 (316 dummy loads) / 559
     - 265 (12 dummy loads) / 559
   * - delay cells, top / slice
     - 93 / 34
     - 65 (51 in lines, 14 trims) / 28
   * - clock wire, top / slice
     - 14,030 um / 6,764 um
     - 9,525 um / 6,758 um
   * - hold buffers, top / slice
     - 4,204 / 5,734
     - 2,676 / 5,857
   * - setup WNS at SS, top / slice (sign-off)
     - +18.9 ps / +23.5 ps
     - +28.0 ps / +9.0 ps
   * - worst hold at FF, top / slice (sign-off)
     - +10.3 ps / +4.8 ps
     - -9.1 ps / +17.8 ps
   * - full-load power, chip cells (clock)
     - 60.193 mW (20.176 mW)
     - 56.695 mW (16.543 mW)
   * - idle power, chip cells (clock)
     - 3.909 mW (3.375 mW), 6.5%
     - 3.411 mW (2.797 mW), 6.0%

The hold-buffer counts are instances named as the repair names them; they
differ from the sum of the flow logs' counts in both builds, which was not
traced.

Second top build: leaves that hold their slew
---------------------------------------------

The first build's sign-off misses (hold at FF, clock slew, port-register
skew) all came from the 109 registers that its finish stage had buffered one
by one. Those registers hung on 17 gated leaves of 21 to 75 registers whose
boxes reached 96 um: merging the bins of fewer than eight registers had made
them long, and the scaled global routes on which the tree stage measured
slew read them lighter than extraction did.

Splitting in the finish stage (tried, not kept as the fix)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The finish stage was first changed to split each such leaf into parts of at
most 20 registers along the longer side of its box, each part at the centre
of its registers. Placement estimates promised the registers 5 to 66 ps
earlier; the routed database (own timing session on the top's extraction,
SS) had them up to 90 ps later, because the gate nets now ran to parts up to
40 um apart and the gates' output slew rose to 194 ps at SS:

.. list-table::
   :header-rows: 1

   * - leaf (gate)
     - registers, mean before
     - after the split, routed
   * - ``u_distrib.g_map[7].g_station[3]``
     - 66, 769.8 ps
     - 845.6 to 862.2 ps
   * - ``u_merge.u_output_gate``
     - 75, 788.4 ps
     - 842.5 to 856.2 ps
   * - ``u_cfg.u_control_gate``
     - 25, 805.0 ps
     - 812.1 to 848.7 ps (117.8 ps of slew at SS on one part)

That run was stopped before its sign-off. The split stays in the finish
stage for a leaf still over the limit there, with the parts standing where
the leaf stood, so that the gate's wire does not grow; in the build below it
found nothing to split.

At the tree stage
~~~~~~~~~~~~~~~~~

The leaves are now made small enough at the tree stage, and the balance keeps
their slew:

* a bin of more than 20 registers, or one longer than 30 um after merging, is
  cut along its longer side into parts of equal count, of eight registers at
  least (205 leaves, against 88);
* a smaller size that takes the slew at the cell's loads over its limit is
  undone once measured, and that size becomes the cell's smallest; the
  limits are 60 ps at register clock pins and 80 ps at the leaf inputs that a
  gate drives (SS, scaled global routes); a cell over either after the
  balance is made larger;
* a gate that is early at the smallest size its slew allows gets a trim cell;
* the target takes the slice's flat insertion (379 ps) in place of the
  slice's own (396 ps).

Tree-stage trials, each judged on the tree stage's own report and stopped
during routing, until the last:

.. list-table::
   :header-rows: 1

   * - change
     - registers at the tree stage (SS, scaled global routes)
     - finding
   * - leaves of at most 20 registers and 30 um, target 379 ps
     - 643.8 to 740.5 ps
     - the balance took 67 leaves down to BUFx2 on up to 18 registers; slew
       up to 83.4 ps at register clock pins, since its check looked only at
       the slew before a step
   * - and a smaller size undone when over the limit, with one limit of
       60 ps for every cell
     - 624.5 to 740.5 ps
     - gates 40 to 60 ps early could be made neither smaller (their leaf
       inputs over 48 ps) nor trimmed (not at the smallest size)
   * - and a limit of 80 ps at a gate's leaf inputs
     - 628.8 to 740.5 ps
     - a gate kept at a floor size above the smallest still got no trim
   * - and a trim at the smallest size the slew allows (built)
     - 669.8 to 740.5 ps after the rounds, 652.9 to 740.5 ps after the final
       slew sweep (17 size steps); slew 59.9 ps at the worst register clock
       pin, 77.7 ps at the worst leaf input
     - 1,804 hold buffers at the tree stage (2,268 in the first build)

The latest group is still ``u_cfg.u_control_gate`` (57 registers, 35.5 ps
late at ICGx5, the largest size), which the script did not move up its
region's tree; the earliest are two distributor stations 35 to 37 ps early
at ICGx2.

Routing and finish of the second build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Global route: setup +11.0 ps. Detailed route: 18 markers, all on the
  trunk (as in the first build), cleared by the finish stage's reroute.
* Finish stage on extraction: setup +22.0 ps, hold +0.5 ps; no register
  clock pin over 55 ps at TT, so no clock cell was split, sized or added;
  44 hold buffers; after the full reroute, no marker.

Top sign-off of the second build (``build/signoff/sorell_cmm``, 11:20,
``SIGNOFF PASS``, 30 checks)::

   setup  +28.9 ps (func, SS)    +203.3 ps (TT)   +270.6 ps (FF)
   hold   +25.5 ps (SS)          +25.7 ps (TT)    +13.5 ps (FF), both modes
   clock slew      47.4 ps at TT (limit 60), 0 of 3,310 pins over
   port-register   22.0 ps at SS from the mean (limit 47.05), 0 of 98 over
   clock power     2.820 mW in the sign-off's activity run (3.209 before)

The first build had missed hold at FF by 9.1 ps, the clock slew by 6.9 ps
and the port-register skew by 27 ps.

Own checks of the second build (slice 97361fc, top 66ff7e5)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make skew`` at SS::

   group        sinks    min ps   mean ps    max ps
   top           3310     734.4     769.7     831.5
   u_phy            1     762.5     762.5     762.5
   u_slice0      2228     745.0     756.1     767.4
   u_slice2      2228     753.7     764.9     776.2
   u_slice7      2228     751.9     763.0     774.3
   skew across both levels: 97.1 ps over 21135 sinks (limit 30.0 ps)

(three of the eight slice rows shown). The fifth attempt misses the 30 ps
at 97.1 ps (130.2 ps in the first build, 249.9 ps in release 1.0). The top
mean now lies 5 to 15 ps after the slice means, against about 35 ps before.
On the top's own extraction (SS, late derate) the latest top registers are
the 57 of ``u_cfg.u_control_gate`` (830.8 to 832.3 ps), the group that the
balance left 35.5 ps late at ICGx5; the eight slice pins spread 10.6 ps
(375.4 to 386.1 ps).

``make ir-sum``: VDD 1.658%, VSS 1.629%, ``VDD_PHY`` 0.627% against 2.5%
(pass). ``make vt-share``: SLVT 8.3% flat (pass). ``make scan-shift``: all
27 chains shift through at the top (pass).
``make flat-timing``: setup +26.4 ps (func, SS), hold +13.3 ps (FF), +24.2 ps
(SS), +25.0 ps (TT), both modes, every driver annotated (pass; the first
build failed at -0.3 and -9.4 ps). ``make idle-power``: 6.1% of full load
for the chip (3.417 mW against 56.251 mW at TT; pass).

``make clock-figures`` on the second build, beside the first (the table
above):

.. list-table::
   :header-rows: 1

   * - figure
     - first 1.1 build
     - second 1.1 build (top 66ff7e5)
   * - top gated registers, mean (min to max)
     - 797.5 ps (768.0 to 877.9)
     - 769.6 ps (734.4 to 831.5)
   * - top free-running registers
     - 798.5 ps (776.2 to 823.9)
     - 771.3 ps (763.7 to 790.0)
   * - PHY clock pin
     - 772.2 ps
     - 762.5 ps
   * - OCV pessimism, worst cross-level setup path (SS)
     - 76.0 ps (slack 33.7 ps)
     - 76.5 ps (slack 26.4 ps)
   * - OCV pessimism, worst cross-level hold path (FF)
     - 27.2 ps (slack 46.2 ps)
     - 28.1 ps (slack 72.4 ps)
   * - clock buffers / delay cells, top
     - 265 / 65
     - 275 / 75
   * - clock wire, top
     - 9,525 um
     - 9,268 um
   * - hold buffers, top
     - 2,676
     - 2,101
   * - full-load and idle power, chip cells (clock)
     - 56.695 mW (16.543), 3.411 mW (2.797)
     - 56.251 mW (16.154), 3.417 mW (2.807)

The script failed once on this build: the worst hold path through a slice
pin at FF started at the top port ``scan_in[11]``, which it took for a
register. It now passes over paths from or to a port.

What is left for the skew:

* ``u_cfg.u_control_gate`` (57 registers) stays 35.5 ps late at ICGx5, its
  largest size, on the 8-load branch ``clkbuf_1_0__f_clkbuf_region_1m_net``
  (BUFx12) of its region's tree. Traced below: the retap of a late gate
  declined it in every round.
* Two distributor stations stay 35 to 37 ps early at ICGx2; the final slew
  sweep made some leaves larger after the last trim, which took the earliest
  registers from 669.8 to 652.9 ps at the tree stage.
* The slice pins spread 10.6 ps, and each slice 22.5 ps inside.

The late configuration gate, traced
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 57 registers of ``u_cfg.u_control_gate`` lie along the spine from
x = 88 to 400 um, so its six leaves (BUFx24, the largest leaf size) hang on
a gate output that the tree builder's clock-net repair split with two
long-wire buffers (``wire6973`` and ``wire6974``, BUFx12f, RSZ-0047 in the
tree stage's log). That puts one stage more under this gate than under any
other. A tree-stage run of the same script with a print in the balance
(the 3_place database of 66ff7e5, eight threads; stopped in its seventh
balance round, since the rounds before had shown the cause) read, in each of
the seven rounds::

   gate u_cfg.u_control_gate.u_icg ICGx5 (largest), 31.7 to 35.5 ps late
   retap gain (clkbuf_1_0__f_clkbuf_region_1m_net, A to Y)  50.0 to 50.4 ps
   retap taken when the gain is under the lateness + cts(retap_reach) 12 ps

The retap would have left the group 15 to 19 ps early, more than the 12 ps
that the rule allows, so it was declined each round, although a trim cell
can make up that much.

A second tree-stage trial (same database and threads, not routed, not
committed) gave ``cts(retap_reach)`` 20 ps and added up to three
trim-only rounds after the slew sweep::

   balance, round 7    registers 675.4 to 716.3 ps (built: 669.8 to 740.5)
   after the sweep     registers 668.9 to 718.0 ps (built: 652.9 to 740.5)
   trim-only rounds    10 gates changed in each of three rounds; the trims
                       swung back and forth and ended at 675.7 to 724.9 ps

So the retap alone takes the top registers' spread at the tree stage from
87.6 to 49.1 ps on scaled global routes; the trim-only rounds do not help
as written (a trim step is coarser than the 12 ps tolerance). Cloning a
gate whose registers span more than a region, one copy for each region,
would remove the extra stage itself; it was not tried.

Trial top with the wider retap reach (not released)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A clone of 69da299 in a scratch folder, with one setting changed
(``cts(retap_reach)`` 20 ps in place of 12, no trim-only rounds), rebuilt
the top from its tree stage on the same placed database and slice views
(``make sorell_cmm-final``, eight threads as pinned, at the lowest
priority beside the release run). The control gate now hangs one level up
(+7.0 ps from the target at the tree stage, from +35.5); the latest group
is a distributor station at +20 ps, the earliest another at -24.7 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 top (66ff7e5)
     - trial top (retap reach 20 ps)
   * - top registers at the tree stage (scaled global routes)
     - 652.9 to 740.5 ps
     - 668.9 to 718.0 ps
   * - finish stage: hold buffers; setup and hold before its route
     - 44; +22.0 and +20.0 ps
     - 11; +31.4 and +20.1 ps
   * - sign-off setup (func, SS); hold at FF, SS, TT
     - +28.9; +13.5, +25.5, +25.7 ps
     - +32.0; +18.1, +29.4, +25.9 ps
   * - clock slew at TT; port registers from the mean at SS
     - 47.4 ps; 22.0 ps
     - 48.6 ps; 16.9 ps
   * - ``make skew`` at SS: top registers; across both levels
     - 734.4 to 831.5 ps; 97.1 ps
     - 734.4 to 803.2 ps; 68.7 ps
   * - ``make flat-timing``: setup (func, SS); hold at FF, SS, TT
     - +26.4; +13.3, +24.2, +25.0 ps
     - +29.7; +18.1, +28.1, +25.7 ps

Sign-off of the trial top, in four runs in the scratch folder:

* ``--only timing``: 8 checks passed (setup +32.0 ps, hold +18.1 ps);
* the whole configuration: 27 checks passed, among them slack, clocks,
  electrical, routing, DRC and LVS; ``rebuilt`` could not run and
  ``levels`` and ``record`` failed, because the folder held neither the PHY views nor the slice's own
  sign-off run, and the power and IR figures of that run left out the
  slices' own power;
* with both copied in, ``--only rebuilt,levels,power,record``: all four
  pass (power 1,046.3 mW, as recorded for release 1.1);
* with both copied in, ``--only power,ir``: pass, VDD 1.241%, VSS 1.215%,
  ``VDD_PHY`` 0.627% (as for release 1.1).

``make skew`` read the timing-only run (its own extraction of the same
database), and
``make flat-timing`` the whole run with the slice's own run.

The trial is not a release: it has no single sign-off run, no release run
and no hand-off views. It is the first change for the next release, after
which the earliest top groups (distributor stations 13 to 25 ps early at
ICGx2 and ICGx3) and the slices' own spread (22.5 ps) remain.

