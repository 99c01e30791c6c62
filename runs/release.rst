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
release 1.1 now uses (66ff7e5, rebuilt from its tree stage): no clean clone
has built that top.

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
