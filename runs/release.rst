Release build
=============

The release build ran in a clean clone of the repository with an empty
``build/``, in a shell with only ``PATH`` and an empty ``HOME`` set, at four
flow threads. Its last commit is f1ed643; the flow files of every stage are
those of 66ca131, and every stage stamp of the build matches f1ed643's
files.

Since then the top was rebuilt on the slice views with derated checks
(record *Slice views without on-chip variation derates*). A second clean
clone built that state; its section follows. The rest of this record is
the release build of f1ed643.

Release 1.1: clean-clone release run of 69da299
-----------------------------------------------

The release run of release 1.1. A clean clone of 69da299
(``/var/cache/sorell_release4``) with an empty ``build/``, in a shell with
only ``PATH`` and an empty ``HOME`` set, ran one uninterrupted
``make release SIGNOFF_JOBS=14`` from 12:33 to 16:08 (3 h 35 min; log
``/var/cache/sorell_release4.release.log``). Nothing was pulled into it. The thread counts come from each level's setup
(four for the slice, eight for the top). Beside it, in other folders, ran
tree-stage runs of the top (eight threads, 12:45 to 13:27), then a
trial top to GDS at the lowest priority and its sign-off runs.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - when
     - step
     - outcome
   * - 12:33 to 13:19
     - slice to GDS and its three views
     - ``6_final.odb`` (MD5 5477ab55929d), ``6_final.v`` (763dd2323b3c),
       the slow, typical and fast views and the LEF with the same MD5 as
       the working build of 97361fc and a9b9ab4
   * - 13:19 to 15:12
     - top to GDS
     - ``4_cts.odb`` (e6683b85bcea), ``5_route.odb`` (7b868fea61cf),
       ``6_final.odb`` (5d202914e682) and ``6_final.v`` (99dbac33014c)
       with the same MD5 as the working build of 66ff7e5
   * - 15:12 to 15:18
     - slice sign-off with the release bars
     - ``SIGNOFF PASS cmm_slice: 28 passed; not applicable: lock, frozen,
       antenna, rebuilt, levels, faults``
   * - 15:18 to 15:39
     - top sign-off with the release bars
     - ``SIGNOFF PASS sorell_cmm: 30 passed; not applicable: lock, frozen,
       antenna, faults``
   * - 15:39 to 16:08
     - model, bench at ``WINDOW`` 2, four-state, scan shift, own checks
     - model self-test, bench at ``WINDOW`` 2, four-state and scan shift
       PASS; own checks: flat timing, SLVT share, IR sum and idle power
       PASS, skew FAIL (listed)

Every sign-off figure of both release runs equals the working runs'
(``build/signoff/cmm_slice`` and ``build/signoff/sorell_cmm``), and the
``record`` check passed 20 of 20 at each level against
``runs/signoff.csv``: setup +28.9 ps and hold +13.5 ps at FF at the top,
clock slew 47.4 ps, port-register skew 22.0 ps; setup +9.0 ps and hold
+17.8 ps in the slice. Two figures differ: the RTL simulation time, and
the top's mutant score (30 of 30, 3 proved equivalent, against 29 of 30, 2
proved equivalent in the working run). Mutant 0 (``u_slice7.u_xaddr``,
``column_b[2]`` stuck at 1 in ``position < 8'd32``) was proved equivalent
in the release run and counted a survivor in the working run, which ran
with other jobs beside it; the sign-off command's reason was not traced.

The own checks on the release run's databases::

   flat timing   setup +26.4 ps (func, SS), hold +13.3 ps (FF), +24.2 ps
                 (SS), +25.0 ps (TT), both modes, every driver annotated: PASS
   skew          97.1 ps over 21,135 sinks (top 734.4 to 831.5 ps, slices
                 743.1 to 776.2 ps) against 30 ps: FAIL, listed in
                 signoff/pending
   SLVT share    8.3% flat: PASS
   IR sum        VDD 1.658%, VSS 1.629%, VDD_PHY 0.627% against 2.5%: PASS
   idle power    6.1% of full load for the chip (3.417 against 56.251 mW
                 at TT), slice 5.3%: PASS
   four-state, scan shift (27 chains at the top): PASS

``make release`` ends with an error status, since the skew check fails.

Surviving mutants of the release run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both mutant checks pass their bars, and these mutants survive them
(``build/signoff/*/mutants/mutants.csv`` of the release run). The bench is
part of the locked files, so no test was added for them in this release.
The column "reading" is a reading of the RTL only; none of them was proved
equivalent.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - level, mutant
     - change
     - reading
   * - slice 0 (all)
     - ``u_xaddr.s6_read`` stuck at 1 in the logic of ``u_mapbuf.s7_read``
     - the map words' clock gate opens on every cycle without a map miss,
       so the word registers load from the SRAM outputs on more cycles; the
       stage after them loads only for a candidate or a threshold word
   * - top 97 (control)
     - ``u_slice4.u_xaddr.s6_read`` stuck at 1
     - in one slice, the map SRAMs of the selected set are read on every
       cycle and the word registers load as above: extra reads and clock
       power, unless an extra read changes what a later candidate reads,
       which was not checked
   * - slice 99 (control)
     - ``u_intake.u_path_ram.ce_in`` stuck at 1
     - a path-table read on every cycle; the read word is taken only when
       stage 5 loads
   * - slice 110 (control)
     - ``reset_tail`` stuck at 1
     - the slice's root clock gate stays open: clock power only
   * - slice 4 (all)
     - ``reset_n`` stuck at 1 in ``s10_cand & reset_n``
     - a result can load in the cycle that reset arrives, if a candidate
       is at stage 10 then; the bench does reset during traffic, but none
       of its runs caught this change, and why was not traced. A test gap
   * - slice 93 (control)
     - ``in_kind == KIND_DATA`` stuck at 1 in ``is_data``
     - every valid word counts as data in the packet stage, so a last or
       candidate word no longer closes an open header; seen only where a
       later last word arrives without a header of its own, which the
       bench does not send. A test gap

Release 1.1: clean clone of 20632ad (the first release 1.1 top)
--------------------------------------------------------------

A clean clone of 20632ad (``/var/cache/sorell_release3``), started at 07:14
in a shell with only ``PATH`` and an empty ``HOME``, running
``make release SIGNOFF_JOBS=6`` at a lower priority while the working builds
ran beside it. Nothing was pulled into it and it was not interrupted. The
thread counts come from each level's setup (four for the slice, eight for
the top).

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - when
     - step
     - outcome
   * - 07:14 to 08:04
     - slice to GDS and its three views
     - ``6_final.odb`` (MD5 5477ab55929d) and the slow, typical and fast
       views with the same MD5 as the working build of 97361fc and a9b9ab4
   * - 08:04 to 10:33
     - top to GDS
     - ``6_final.odb`` (d1be4220c63e) and ``6_final.v`` (5e1f7742f0b1) with
       the same MD5 as the working build of the first release 1.1 top
       (d4fa377, finish stage 9577e52)
   * - 10:33 to about 11:50
     - sign-off runs with the release bars
     - slice ``SIGNOFF PASS`` (28 checks); top ``SIGNOFF FAIL`` on slack and
       clocks, with the working build's figures to the last digit (setup
       +28.0 ps, hold -9.1 ps at FF, clock slew 66.9 ps, port-register skew
       74.1 ps)
   * - from about 11:50
     - model, bench at ``WINDOW`` 2, four-state, scan shift, own checks
     - four-state and scan shift PASS; the own checks were still running when
       this was written. ``make release`` ends with an error status, since
       that top does not sign off

This shows that a clean clone rebuilds both levels bit for bit at the pinned
thread counts, on a machine with other load. It does not cover the top that
release 1.1 uses (66ff7e5, rebuilt from its tree stage); the release run of
69da299 (section above) built that top.

Second clean clone: slice views of 82288d9, top of 5b4b609
-----------------------------------------------------------

A clean clone with an empty ``build/`` (``/var/cache/sorell_release2``),
cloned at a3d2add. Stage stamps match the files of 5b4b609 for every stage
that ran after the pulls below, and the pulls between a3d2add and 5b4b609
changed only the top's finish stage.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - when
     - command
     - outcome
   * - 16:05 to 16:45
     - ``make cmm_slice-final cmm_slice-views THREADS=4`` at a3d2add
     - slice database, netlist and views with the same MD5 as the working
       build's (the GDS differs only in its time stamps)
   * - 16:46
     - ``make release THREADS=8 SIGNOFF_JOBS=6``; ``git pull`` to e4e473e
       while the top was being routed
     - the top's finish stage of e4e473e gave the same ``6_final.odb`` as
       the working build's, which missed hold at FF by 1.4 ps; the slice's
       sign-off with the release bars then ended ``SIGNOFF PASS`` (28
       checks), and the run was stopped before the top's sign-off
   * - 18:37 to 19:31
     - ``git pull`` to 5b4b609, ``make sorell_cmm-final THREADS=8``
     - only the finish stage ran; ``6_final.odb`` has the working build's
       MD5 (5e52870f0f32)
   * - 19:41 to 20:30
     - ``signoff run signoff/sorell_cmm.toml --release -j 6``
     - ``SIGNOFF FAIL`` on ``record`` alone (29 passed): the committed
       figures were still those of 66ca131 (cell area 2,394.2 against
       2,474.4 um2)
   * - 20:35
     - ``git pull`` to cf030bf (figures of 5b4b609 recorded), then the same
       sign-off with the release bars
     - ``SIGNOFF PASS`` (30 checks) with the release bars, the ``record``
       check included (21:10)

Commands and times
------------------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - when
     - command
     - outcome
   * - 10:35 to 11:54
     - ``git clone``, then
       ``make THREADS=4 cmm_slice-final cmm_slice-views sorell_cmm-route``
       at 99f508f
     - slice to views in 32 minutes; the top's routing run was stopped at
       11:54 by a process kill aimed at another run
   * - 11:56 to 13:18
     - the same ``make`` again
     - rebuilt the top from synthesis (the fault of runs/make_chain.rst,
       fixed in 66ca131), then routed it in 69 minutes
   * - 13:19
     - ``git pull`` to 66ca131, then ``make THREADS=4 SIGNOFF_JOBS=6 release``
     - only the top's finish stage ran (13:19 to 14:20); then the slice's
       sign-off
   * - 14:31 to 14:45
     - the shell of ``signoff-runs`` was held between the slice's and the
       top's sign-off while ``git pull`` brought f1ed643 (pending list
       without the rows that the top no longer fails, and the top's recorded
       figures)
     - the top's sign-off then ran on f1ed643
   * - 14:45 to 15:30
     - ``signoff run signoff/sorell_cmm.toml --release -j 6``
     - ``SIGNOFF PASS``, 30 checks, with the release bars

The slice's release run::

   SIGNOFF PASS cmm_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The top's release run::

   SIGNOFF PASS sorell_cmm: 30 passed; not applicable: lock, frozen, antenna, faults

Reproduction
------------

The clean build repeated the working build bit for bit where it was
compared (MD5):

* the slice's three Liberty views;
* the top's ``4_cts.odb`` and ``5_route.odb`` (99f508f's files);
* the top's ``6_final.odb`` and ``6_final.v`` (66ca131's files).

The GDS and SPEF files differ only where they carry the date they were
written.

Own checks
----------

``make release`` runs the project's own checks after the sign-off runs.
They ran on databases identical to the working build's, where they gave
(own-checks on slice c3d65cc and top 66ca131): flat timing FAIL (hold
-8.3 ps at FF), skew FAIL (220.0 ps), SLVT share, IR sum and idle power
PASS, and scan shift and the four-state run PASS.
The release run's own model, bench, four-state, scan-shift and own-check
steps had passed the model step and were still running when this record
was written; the checks above failing, ``make release`` will end with an
error status although both sign-off runs pass.

Hand-off
--------

``make handoff`` in the release clone (15:28 to 15:33, two threads) wrote
``build/handoff`` and its manifest, committed as
``runs/handoff_manifest.csv`` (a generated file, written by
``scripts/handoff/manifest.py``). Its SDC and GDS checks passed before the
manifest was written. The release run's figures equal the working build's
(``record`` check: 20 of 20 within 2% of ``runs/signoff.csv``; setup
+15.1 ps and hold +7.3 ps at the top).

Release 1.2: clean-clone release run of the lane-enable repair
--------------------------------------------------------------

The release run of the lane-enable repair (record *Lane enables, cut frames
and the PHY views*). A clean clone of 44ec85e (``/var/cache/sorell_release6``)
with an empty ``build/``, in a shell with only ``PATH`` and an empty ``HOME``
set and ``FLOW_HOME`` and ``PDK_ROOT`` exported at the Makefile's own
defaults, ran one uninterrupted ``make release SIGNOFF_JOBS=14`` from 04:39
to 07:59 (3 h 20 min; log ``/var/cache/sorell_release6.release.log``). At
05:10, while the slice was being built, 32b7167 was pulled into the clone
(``git pull --ff-only``); it changes only ``runs/signoff.csv``, the top's
record, which the run reads at its sign-off step. Between d96a82e (the
working top build) and 32b7167 no RTL, constraint, flow or view file
changed. Beside it ran the working builds' sign-off runs, own checks,
hand-off views and a CI run.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - when
     - step
     - outcome
   * - 04:39 to 05:25
     - slice to GDS and its three views
     - ``6_final.odb`` (MD5 8c4f65161831), ``6_final.v`` (3d4db16cf6b2),
       the slow, typical and fast views and the LEF with the same MD5 as
       the working build of 775afe6
   * - 05:25 to 06:48
     - top to GDS
     - ``1_synth.v`` (4612746c8743), ``4_cts.odb`` (4bed704888f0),
       ``5_route.odb`` (41a339b5791c), ``6_final.odb`` (740ec32ff2cb) and
       ``6_final.v`` (6f82610c26ff) with the same MD5 as the working build
       of d96a82e; ``6_final.gds`` has the same size and the same 8,565,234
       records, and a record-by-record comparison found differences only
       in the date records (``BGNLIB`` once, ``BGNSTR`` 178 times)
   * - 06:48 to 06:53
     - slice sign-off with the release bars
     - ``SIGNOFF PASS cmm_slice: 28 passed; not applicable: lock, frozen,
       antenna, rebuilt, levels, faults``
   * - 06:53 to 07:20
     - top sign-off with the release bars
     - ``SIGNOFF PASS sorell_cmm: 30 passed; not applicable: lock, frozen,
       antenna, faults``
   * - 07:20 to 07:59
     - model, bench at ``WINDOW`` 2, four-state, scan shift, own checks
     - model self-test, bench at ``WINDOW`` 2, four-state and scan shift at
       both levels PASS; own checks: flat timing, SLVT share, IR sum and
       idle power PASS, skew FAIL (listed)

``record`` passed 20 of 20 at each level against ``runs/signoff.csv``, and
the figures lines of both release runs equal the working runs'
(``build/signoff/cmm_slice`` at 775afe6, ``build/signoff/rel_sorell_cmm``
at d96a82e): setup +42.4 ps and hold +16.6 ps at the top (8,346 synthesized
cells, 1,046.8 mW), setup +5.0 ps and hold +22.0 ps in the slice (14,291
cells). The surviving mutants are the working runs' (slice 0, 4, 92, 100,
102, 111; top 12, 92, 98).

The own checks on the release run's databases::

   flat timing   setup +36.0 ps (func, SS), hold +16.6 ps (SS, FF), +22.3 ps
                 (TT), both modes, every driver annotated: PASS
   skew          91.3 ps over 21,189 sinks (top 677.6 to 768.9 ps, slices
                 717.0 to 762.3 ps) against 30 ps: FAIL, listed in
                 signoff/pending
   SLVT share    6.5% flat: PASS
   IR sum        VDD 1.658%, VSS 1.630%, VDD_PHY 0.627% against 2.5%: PASS
   idle power    6.4% of full load for the chip (3.596 against 56.509 mW
                 at TT), slice 5.2%: PASS
   four-state, scan shift (27 chains at the top): PASS

``make release`` ends with an error status, since the skew check fails.

Release 1.2 on a replaced machine
---------------------------------

The build machine was replaced after release 1.2, with an empty
``/var/cache``. In the working tree at af25a0f (release 1.2 with document
changes), ``make cmm_slice-final cmm_slice-views`` and then ``make
sorell_cmm-final`` ran from 14:59 to 17:00 beside other work. The commits
e48a240 and 9e988d2 landed during the run; neither changes a file that the
flow reads. Every compared
file has release 1.2's MD5:

.. list-table::
   :header-rows: 1

   * - level
     - file (MD5)
   * - slice
     - ``6_final.odb`` (8c4f65161831), ``6_final.v`` (3d4db16cf6b2)
   * - top
     - ``1_synth.v`` (4612746c8743), ``4_cts.odb`` (4bed704888f0),
       ``5_route.odb`` (41a339b5791c), ``6_final.odb`` (740ec32ff2cb),
       ``6_final.v`` (6f82610c26ff)

The slice's sign-off with the release bars on this build ended ``SIGNOFF PASS
cmm_slice: 29 passed`` with the same figures (setup +5.0 ps, hold +22.0 ps,
record 20 of 20). The top's, at 9e988d2 (whose sign-off configuration adds
the reset-edge bench as an extra bench, which a release run does not count),
ended::

   SIGNOFF PASS sorell_cmm: 31 passed; not applicable: frozen, antenna, faults

with ``record`` 20 of 20 and the figures of release 1.2 (setup +42.4 ps,
hold +16.6 ps, 8,346 synthesized cells, 1,046.8 mW, 19,330 timed
endpoints). The same mutants survive (12, 92 and 98).

Two runs on the way failed for reasons outside the design:

* The first top run with the release bars failed ``rebuilt`` (``there is no
  file build/phy_views/cmm_rx_phy*``), because the sign-off command was
  called directly rather than through ``make signoff-runs``, which makes the
  PHY views first. After ``make phy-views`` (its four files equal the
  committed views) the run above passed.
* A working top sign-off run started beside that first run was stopped by
  the kernel's out-of-memory killer (11.7 GB resident) about four minutes
  in, with 21 checks passed and no verdict. Two top sign-off runs do not
  fit in 47 GB together, so the run above ran alone.

The own checks were not run again on this machine, since every database
that they read has release 1.2's MD5.
