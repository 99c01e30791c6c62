Lane enables, cut frames and the PHY views
==========================================

Two design faults and two PHY views that were weaker than the requirements
were repaired together, and both levels were built again as a new run from
committed files (not as an ECO on the release 1.1 databases).

* A PHY-control write committed payload bits 8:0 to ``ctl_lane_en``, so a
  write of 0x0FF or 0x000 switched channel 8 off. Channel 8 carries the
  packets that switch lanes on again, so only reset brought it back.
* A slice completed a set on the 512th data word since its header and knew
  nothing of the lane enables. When a map lane was switched off across a
  frame boundary, the next frame's header was lost and that frame's words
  completed the cut one, so a candidate of the cut event got ``map_miss`` = 0
  and sums with towers of the next event.
* The PHY Liberty views had one clock-to-output arc per corner (240 ps at SS
  and TT, 50 ps at FF), which the timer used for the early and the late
  arrival alike. Hold on PHY data at SS and TT was therefore timed from
  240 ps instead of 50 ps, and setup at FF from 50 ps instead of 240 ps.
* The PHY abstract left M4 to M7 open in a 0.5 um strip along its east edge,
  where the top router could place metal over the real PHY.

Repair
------

* ``cmm_cfg`` holds bit 8 of the lane enables at 1. ``ctl_lane_en[8]`` is a
  tie cell in the netlist.
* ``cmm_phy_if`` delays ``ctl_lane_en`` by one edge to the launch edge at
  which the PHY applies it and captures its inverse for each map lane beside
  the channel valid. ``cmm_distrib`` carries the flag down the same four
  stations, and the slice takes it on a new input, ``map_lane_off``.
  ``cmm_mapbuf`` ends a filling frame short when the flag arrives (set empty,
  ``short`` counted), in launch order with the map words, and the slice root
  gate opens for that one edge. That is 16 registers in the PHY interface,
  32 in the stations and one in each slice.
* Each PHY output has a late arc at 240 ps and an early arc at 50 ps in all
  three Liberty views (the early one with an SDF condition of its own).
* The PHY abstract blocks M4 to M7 over the whole cell except the pin shapes
  on the east edge. The floorplan check reads the abstract and fails on any
  band of M1 to M7 that neither an obstruction nor a pin covers. On the
  previous abstract it reported 1,238 open bands.

Before the layout, a routing trial of 99 nets to PHY pins on M4 and M6
(PHY at a multiple of 0.192 um, scratch session) routed with no violation,
with the same via count as a copy blocked over the pins as well.

Testbench
---------

The locked testbench and reference model hold both rules. The frozen RTL
(8008afa) against them, and the repaired RTL:

.. list-table::
   :header-rows: 1

   * - run
     - frozen RTL
     - repaired RTL
   * - ``packets``
     - BENCH FAIL, 69 mismatches
     - pass
   * - ``random`` seeds 1, 2, 3, 4
     - BENCH FAIL, 15, 123, 8 and 3 mismatches
     - pass
   * - sign-off ``bench``, both levels
     - (fails on the runs above)
     - 13 of 13 items
   * - ``WINDOW`` 2: ``edges`` (``make bench-window2``), ``packets``, ``random`` seeds 1 and 3
     - not run
     - pass

Some lines of the frozen RTL's ``packets`` run::

   MISMATCH edge 3196, launched 3183: quality 1 (expected 0) map_miss 0 (expected 1) EM sum 1 436 (expected 0) ...
   MISMATCH status launched at edge 3203, selector 1: short 0, expected 1 to 1
   MISMATCH edge 8178: PHY controls lanes 0ff eq 3, expected lanes 100 eq 4
   BENCH FAIL 69 mismatches, 0 stimulus errors

The model's self-check now expects lane 8 to stay on after a write of 0x0EF
and the frame that was filling on lane 4 to count as short. The previous
self-check against the new model fails with 8 failures.

Slice
-----

The slice was built at 775afe6 (``make cmm_slice-final cmm_slice-views``,
four threads, 33 minutes to the views) and signed off at 3c695e0's record.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (97361fc)
     - this build (775afe6)
   * - cells at synthesis (sign-off ``size``)
     - 14,768
     - 14,291
   * - setup at SS, worst
     - +9.0 ps
     - +5.0 ps (``map_data[39]`` to its boundary register)
   * - hold, worst (FF)
     - +17.8 ps
     - +22.0 ps (``map_valid`` to ``map_active``)
   * - router violations
     - 0
     - 0 (7 after the first pass)
   * - sign-off
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks (``--record`` run; the run before it passed
       27 and failed only ``record`` on the cell count)

The frozen RTL synthesizes to 14,785 cells on this machine (``stat``; the
repaired RTL 14,308), so the 477 fewer cells come from the RTL change and not
from the tools. The slice's equivalence check passes against the new RTL.

Top: tree stage stopped on congestion
-------------------------------------

The first top build (at 45ce48e) stopped in the tree stage::

   [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

A scratch run that wrote the congestion report showed 71 gcells with an
overflow of one or two, all within 7 um of the spine edge of slices 0 and 4.
A leaf buffer (``clkbuf_leaf_u_distrib_g_map_1_g_station_1_u_gate_u_icg_2``
at 108.3, 143.9 um) and two gates stood on slice 0: the flow places a leaf
at the centre of its registers and a gate at the middle of its leaves, and
the registers of map 1's station 1 lay partly in the PHY strip (x 94 um,
y 125 to 134 um) and partly in the spine. A detailed placement right after
the tree builder removed all 71.

The next run stopped at the PHY leaf's incremental reroute with an overflow
of one at the PHY's east edge (60.42 to 60.99 um, around y 170 um, nets
``phy_data[530]`` to ``phy_data[534]`` and ``clkbuf_phy_net``). The abstract
now blocks M4 to M7 up to the pins, so a gcell there holds exactly one track
for each pin. The tree stage's reroutes now allow that overflow. A scratch
routing stage on the tree stage so built ran its full global route and the
incremental reroutes after repair with no congestion error. A shifted gcell
origin (``global_route -grid_origin``) was tried as well and left the gcell
edges where they were.

Top: violations at the PHY edge
-------------------------------

The routing stage of the next build (at 3ff6719) ended its 20 iterations at
116 violations::

   Viol/Layer          M2     M3     M4     M5     M6
   EOL                  0      0      4      0     13
   Metal Spacing        0      0     17      4     26
   Rect Only            3      6      0     36      0
   eolKeepOut           0      0      0      0      7

The 45 ``Rect Only`` markers lie on the trunk nets with their double-width
rule, which the finishing stage replaces by a spacing-only rule before it
routes again. The other 71 lie at the PHY's east edge, for example::

   violation type: Metal Spacing
     srcs: net:phy_data\[111\] inst:u_phy
     bbox = (61.0800, 115.7760) - (61.1410, 115.8000) on Layer M4
   violation type: Metal Spacing
     srcs: net:phy_data\[111\] net:VDD
     bbox = (61.1870, 114.8800) - (61.2080, 114.9120) on Layer M6

The core grid's M6 straps ran up to the PHY edge and an M7 strap stood
0.13 um from it, so a pin in a strap's track could not leave the edge
without meeting the obstruction or the strap. The PHY's macro grid now has
an east halo of 2 um, so M5 to M7 straps start 2 um east of the pins. No
cell stands in that band, which is inside the 10 um placement halo.

Top: the build with the strap halo
----------------------------------

The build at 556d4a6 ran from the floorplan on. Its tree stage passed (the
PHY leaf ended 10.1 ps from the PHY interface registers after seven delay
buffers, and the gate balance left the top registers between 647.4 and
713.7 ps against a target of 695.4 ps on global routes). Hold repair in the
tree stage now sees the 50 ps early arc at SS as well and puts three delay
buffers on a typical PHY data bit (2,504 hold buffers in the stage), where
the PHY clock pin runs about 132 ps ahead of the capture registers with the
derates (652.7 against 784.5 ps at SS, 42.9 ps of it common, on
``rx_data[436]``). That is the case of the design review's C2, and
the flow repairs it as the specification plans, with delay cells in the PHY
strip.

Its detailed routing went from 7,270 violations after the first pass to 90
after eight iterations. From the ninth iteration on, each took three to
eight minutes and 22 GB, against under one minute in the build at 3ff6719,
without a change in the count; the cause was not traced. Since the finish
stage routes every net again with a spacing-only trunk rule, the routing
stage now stops after eight iterations (d96a82e) and the finish stage keeps
its own twenty. The tree stage so built repeated the earlier one exactly
(the same PHY leaf, balance and 2,504 hold buffers).

The routing stage of d96a82e ended with 90 violations, every one on the
trunk nets, and none at the PHY edge::

   [INFO DRT-0199]   Number of violations = 90.
   Viol/Layer          M2     V3     M4     M5
   CutSpcTbl            0      1      0      0
   Metal Spacing        0      0      4      0
   Rect Only            6      0      7     72
   violation type: Metal Spacing
     srcs: net:VDD net:clkbuf_trunk_4_net
     bbox = (492.8320, 170.9160) - (492.8970, 170.9220) on Layer M4

Its global route still reported the one-track overflow at the PHY clock pin
(``phy_data[530]``, ``phy_data[531]`` and ``clkbuf_phy_net`` at 60.42 to
60.99 um, 169.86 to 170.43 um) and went on, and the detailed route then
reached every PHY pin with no marker. The four ``Metal Spacing`` markers and
the cut-spacing marker are on ``clkbuf_trunk_4_net`` as well. Setup after repair at global route was
+10.5 ps (flow report).

The finish stage read the routed database with extracted parasitics and
repaired hold before it routed every net again::

   eco: worst setup slack 56.6 ps, hold slack -14.3 ps on extracted parasitics
   eco: 0 register clock pins over 55 ps of slew at the typical corner
   [INFO RSZ-0046] Found 195 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 307 hold buffers.
   eco: 0 delay cells added by hand; setup slack 56.6 ps, hold slack 20.0 ps before routing
   eco: 307 cells new, moved or changed; 16458 nets routed again

Its detailed route went from 6,563 violations after the first pass through
1,008, 664 and 21 to none after the fifth iteration::

   [INFO DRT-0199]   Number of violations = 21.
   [INFO DRT-0199]   Number of violations = 0.

The stage then wrote the final database and GDS. Its own report (flow
parasitics, not sign-off) reads setup +42.4 ps at SS and hold +16.6 ps,
with 6,424 repair buffers and a design area of 161,626 um2 without fill.

Top sign-off
------------

The top's sign-off ran on the build at d96a82e with ``--record``
(``signoff run signoff/sorell_cmm.toml -j 11 --record``, folder
``build/signoff/sorell_cmm``; its figures are in ``runs/signoff.csv`` from
32b7167). Every check passed::

   PASS  slack        30 of 30 items passed, 61 s
   PASS  lvs          7 of 7 items passed, 457 s
   PASS  ir           3 of 3 items passed, 796 s
   PASS  routing      6 of 6 items passed, 1161 s
   PASS  drc          3 of 3 items passed, 1894 s
           note: the deck ran on 455 of the die's 2275 windows; --seed draws others
   figures: ... synth_cells=8346 ... power_mw=1046.8 period_ns=0.941 setup_slack_ns=0.042373 hold_slack_ns=0.016628 timed_endpoints=19330 ...
   SIGNOFF PASS sorell_cmm: 30 passed; not applicable: frozen, antenna, faults, record

Timing with the PHY's early and late arcs at every corner::

   func SS setup +42.4 ps   (u_slice0 to the top)
   func SS hold  +16.6 ps   (u_phy, PHY data)
   func TT hold  +22.6 ps
   func FF hold  +16.8 ps

Own checks
----------

``make own-checks THREADS=4`` on the slice at 775afe6 and the top at d96a82e
(the sign-off folders above for parasitics and drop). Flat timing, both
netlists with their parasitics in one session per mode and corner::

   mode   corner  setup WNS    setup TNS   hold WNS     hold TNS
   func   SS           36.0          0.0       16.6          0.0
   func   FF          236.8          0.0       16.6          0.0
   func   TT          178.2          0.0       22.3          0.0
   shift  SS         1282.3          0.0       16.6          0.0
   shift  FF         1558.6          0.0       16.6          0.0
   shift  TT         1453.7          0.0       22.3          0.0
   FLAT TIMING PASS

The other checks::

   skew across both levels: 91.3 ps over 21189 sinks (limit 30.0 ps)
   SKEW FAIL
   flat (8 slices)      188863   159256    17263    12344      6.5
   VT SHARE PASS
   VDD              0.417         1.241    1.658      2.5
   VSS              0.415         1.215    1.630      2.5
   VDD_PHY            n/a         0.627    0.627      2.5
   IR SUM PASS
   sorell_cmm: idle standard-cell power is 6.4% of full load (limit 15.0%)
   IDLE POWER PASS

Skew stays listed in the pending list. By group, the top's registers arrive
from 677.6 to 768.9 ps at SS, the slices' from 717.0 to 762.3 ps (their means
728.7 to 747.5 ps) and the PHY clock pin at 702.6 ps, so the top's own
spread is most of the miss.

Scan shift of the top (``make scan-shift LEVEL=sorell_cmm``) passed: 21,161
scan flops, none off a chain, the 24 slice chains of 742 flops and the top's
three of 1,117, 1,118 and 1,118 each shifted through with the expected delay
and inversion.

Release bars and hand-off views
-------------------------------

With the record committed (32b7167), the top's sign-off ran again with the
release bars on the same build (``signoff run signoff/sorell_cmm.toml -j 7
--release --out build/signoff/rel_sorell_cmm``)::

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sorell_cmm: 31 passed; not applicable: frozen, antenna, faults

The slice had passed with the release bars on its build at 775afe6 (29
checks, record 20 of 20). ``make handoff THREADS=4`` then wrote the hand-off
views of both levels (40 files, ``runs/handoff_manifest.csv``). Its checks
pass: the written SDC of every mode and corner gives the project
constraints' slacks (top, func, SS: hold 16.628 ps in both, inputs 105.053
ps, outputs 199.172 and 199.171 ps), and the GDS check finds the eight slices
and the PHY in the top (``GDS CHECK PASS``).

What was not run
----------------

* Nothing of the sign-off, own checks or hand-off was left out. The
  clean-clone release run of this design (release 1.2) is recorded in
  *Release build*, section Release 1.2.
* The release 1.1 top is not a fit for the repaired slice (one more input),
  so release 1.1's top figures are not figures of this design.
