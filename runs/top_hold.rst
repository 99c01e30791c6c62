Timing ECO on the routed top
============================

The first sign-off of the top missed hold by 2.5 ps at FF on three scan
paths. The rebuilt top, with its new clock tree, mesh and repeaters, missed
more once extracted (build of commit 5b5ed2e, sign-off run
``build/signoff/sorell_cmm``)::

   fail setup/func/SS: -0.009951 ns, u_slice0/res_valid to u_merge.u_merge_gate.u_icg/ENA; 1 of 7738 endpoints
   fail hold/func/FF: -0.019108 ns, u_cfg.bad_cand[6]/QN to u_cfg.leaf_rst_n/SI; 48 of 7765 endpoints

Cause
-----

* Routing repairs hold to a 25 ps margin on global-route parasitics. The
  extracted scan paths read up to 44 ps less hold. A 35 ps margin at the tree
  and routing stages took over 3,000 endpoints and ran the repair out of
  buffers (see the clock record), so the margin stays at 25 ps.
* The worst hold paths run from gated ``u_cfg`` registers into the
  free-running ``u_cfg.leaf_rst_n``, whose clock arrives 120 ps later at FF
  (466.9 against 586.1 ps in the report). The groups are balanced at SS, and
  the gated branches, with more cells and less wire than the free-running
  registers' path, speed up more at FF.
* The setup miss is a slice output into the enable of a top clock gate,
  whose clock pin runs ahead of the registers.

Fix
---

The finish stage runs a timing ECO on the routed database
(``flow/sorell_cmm/eco.tcl``): a separate session extracts the routed
database, the repair session reads that SPEF at both corners, repairs setup
and then hold to 5 ps, legalises the new cells, removes the wires of every net
whose cells were added, moved or resized, routes those nets globally and then
in detail.

The first version extracted in the repair session. Extraction drops the
router's patches from the database it reads, and the detailed router then
found the whole layout faulty (95,000 markers after 10% of its first pass,
320,000 after 30%, stopped).

With extraction in its own session, the ECO on the top of commit 21058dd
repaired what it found and rerouted 114 nets::

   eco: worst setup slack -11.2 ps, hold slack -13.8 ps on extracted parasitics
   [INFO RSZ-0094] Found 1 endpoints with setup violations.
   [INFO RSZ-0046] Found 33 endpoints with hold violations.
   eco: 114 nets routed again

The incremental detailed route then worked over the whole layout: 967
markers after its first pass (21 minutes), 523 after the second, and it
stopped in the third on DRT-1231 (a pin without an access point on
``u_distrib.g_map[5].chain_word[240]/SE``, a net it had not touched). The
repair is therefore off (``finish(eco_repair)``), and the finish stage
extracts in its own session and reports the slack.

Result
------

.. list-table:: Sign-off of the top, worst slack
   :header-rows: 1

   * - build
     - setup (SS)
     - hold (FF)
   * - 09e5f21
     - +12.5 ps
     - -2.5 ps, 3 endpoints
   * - 5b5ed2e, extraction in the finish session
     - -10.0 ps, 1 endpoint
     - -19.1 ps, 48 endpoints
   * - 7078092 (final)
     - -11.2 ps, 1 endpoint
     - -13.8 ps, 10 endpoints

The build of 5b5ed2e also failed routing and DRC: its finish session
extracted before it saved the database, which dropped the router's patches
(12,627 M2 minimum-area markers). The final build extracts in a separate
session and keeps them.

Second ECO: repair on extracted parasitics, then route again
------------------------------------------------------------

A detailed route on the routed top, with no change made at all, found
markers all over the die: 95 after 10% of its first pass, 198 after 30%
(scratch session on the database of 7078092, stopped there). The incremental
ECO of this stage behaved the same with its 38 new and changed cells: 690
markers after the first pass, about 500 after the third, and no further
progress. The markers do not come from the repair, so the ECO now removes
every signal and clock wire after the repair and routes the whole top again
from the global routes, as the routing stage does. That route converged like
the routing stage's: 7,083 markers after the first pass, 7 after the fourth,
0 after the fifth, in 61 minutes on four threads.

The repair itself (``flow/sorell_cmm/eco.tcl``), on extraction of the routed
database:

* Clock slew: a session of its own loads the typical corner, where the limit
  applies, and lists the register clock pins over 55 ps. The one pin found
  (``u_distrib.g_map[4].chain_valid[1]``, 67.2 ps, 72 um from its tree
  buffer) gets a BUFx8 halfway along the wire.
* Setup: the stage with the largest delay on a failing path is swapped for
  the faster flavour of the same cell (same footprint and pins): ``_9546_``
  OR3x1 from RVT to LVT and ``place5205`` BUFx3 from LVT to SLVT, which took
  the slice-output path into the merge gate from -11.2 to +15.9 ps.
* Hold: ``repair_timing -hold`` to a 10 ps margin, and delay buffers by hand
  for any endpoint it leaves (none were left).
* Nets that the ECO adds are not in the SPEF. They get placement estimates,
  and every other net keeps its extracted parasitics.

.. list-table:: Finish stage of the top, worst slack at SS (setup) and FF (hold)
   :header-rows: 1

   * - run
     - repair
     - before the route
     - after the route and extraction
   * - ``top_eco_1`` (scratch)
     - 35 hold buffers to 5 ps; new clock net without parasitics
     - setup +15.9 ps, hold +5.0 ps
     - setup +15.8 ps, hold -4.6 ps on 1 endpoint (the register behind the
       new clock buffer, whose new clock net the repair saw with no wire)
   * - ``top_eco_2`` (final, commit 66ca131)
     - 20 hold buffers to 10 ps over 105 endpoints; placement estimates on
       new nets
     - setup +15.9 ps, hold +10.0 ps
     - setup +15.1 ps, hold +7.3 ps

The finish stage's own figures are from its report files
(``reports/6_final_paths.txt``, ``6_final_hold.txt``)::

   15.1     9      u_slice0/res_valid      u_merge.u_merge_gate.u_icg/ENA
            7.3   slack (MET)

Routing the whole top again took 61 of the stage's 64 minutes. On the second
run, routing moved the repaired endpoints by up to 3 ps, which the 10 ps
margin covers.

Flat timing
-----------

``make flat-timing`` on the final netlists (slice c3d65cc, top 66ca131) with
the sign-off runs' SPEF::

   mode   corner  setup WNS    setup TNS   hold WNS     hold TNS
   func   SS            2.4          0.0        7.9          0.0
   func   FF          226.8          0.0       -8.3        -64.0
   func   TT          157.3          0.0        8.8          0.0

The ten hold misses at FF run from top registers into the slice's input
registers, the worst ``map_data[258]`` into
``u_slice4/u_mapbuf.event_id[2]`` (-8.3 ps). The top's sign-off reads the
same path at the slice pin ``u_slice4/map_data[2]`` with +7.3 ps, its
worst hold, 15.6 ps better. The likely cause, not yet shown path by path:
flat timing derates the slice's internal clock path early and late as every
other clock path, while the slice's Liberty view carries that insertion
without derate.

Not done
--------

* The flat hold misses stay open in the pending list. The likely fix is a
  larger hold margin at the slice input pins in the top's finish stage,
  equal to the derate on the slice's internal clock insertion; it was not
  tried, since each finish run routes the whole top again (about an hour).
* The incremental detailed route on the routed top was not made to
  converge. Its markers on an unchanged layout were not traced to a cause.

Third ECO: the top on slice views with derated checks
-----------------------------------------------------

The flat-timing hold misses above were traced to the slice views, whose
input checks lacked the on-chip variation derates (record *Slice views
without on-chip variation derates*). With the views written again, the top
was rebuilt from synthesis at eight threads (commit 82288d9 and later). The
finish stage then met two problems of its own:

* After the setup swaps, with no clock buffer inserted ahead of them (no
  register clock pin was over 55 ps this time), ``repair_timing -hold``
  stopped on EST-0104, an inconsistent parasitics state. The stage now reads
  the estimates and the extracted parasitics again before hold repair
  (commit e4e473e); a scratch session on the same database repaired hold
  from -16.9 to +10.0 ps that way.
* The full route after the repair moved slack further than before. From the
  stage's own reports::

     e4e473e  before the route:  setup +11.5 ps, hold +10.0 ps
     e4e473e  after the route:   setup  +3.3 ps, hold  -1.4 ps (3 endpoints)

  The worst hold endpoint was ``u_cfg.g_status[0].request[6]`` from
  ``channel_data[542]``. Before the ECO it had +6.2 ps without any buffer;
  the repair put ``hold11263`` at the register's output, and once routed,
  that buffer drove the long wire faster than the register had: the data
  arrived 5.2 ps earlier than before the ECO instead of later. The repair
  judges its new nets with placement estimates, so the margins now cover
  the move seen here: 15 ps of setup and 20 ps of hold, and hold repair
  keeps the setup margin (commit 5b4b609).

.. list-table:: Finish stage of the top on the derated views, worst slack at SS (setup) and FF (hold), from the stage's reports
   :header-rows: 1

   * - run
     - repair
     - before the route
     - after the route and extraction
   * - ``top_eco_3`` (commit e4e473e)
     - one cell swap (``_9546_`` to LVT); hold buffers to 10 ps; 141 cells
       new, moved or changed
     - setup +11.5 ps, hold +10.0 ps
     - setup +3.3 ps, hold -1.4 ps on 3 endpoints
   * - ``top_eco_4`` (commit 5b4b609, final)
     - two cell swaps (``_9546_``, ``_9548_`` to LVT); hold buffers to 20 ps
       with 15 ps of setup kept; 458 cells new, moved or changed
     - setup +23.3 ps, hold +20.0 ps
     - setup +18.9 ps, hold +11.0 ps

Before the repair, on extraction of the routed database, the top read setup
-4.2 ps and hold -16.9 ps: the derated views show the slice input checks
that flat timing had shown. The route again moved the worst hold endpoint by
9 ps (``channel_data[571]`` into ``u_cfg.g_status[0].request[17]``), inside
the margin. Both builds ran at eight threads; the release clone built the
same commits to the same ``6_final.odb`` (MD5 5e52870f0f32 for 5b4b609).
