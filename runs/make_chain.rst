Rebuilds from synthesis after a stopped run
===========================================

Three times a build folder was rebuilt from synthesis by ``make`` although
every stage stamp matched its inputs: twice in a folder assembled from copies
of another build's stages, and once in the clean clone of the release build,
after its routing run of the top had been stopped before it wrote
``build/sorell_cmm/5_route.odb`` (commit 99f508f). The next
``make sorell_cmm-route`` ran synthesis, floorplan, placement and the tree
stage of the top again before routing.

Cause
-----

``flow/flow.mk`` named the stage results in ``.SECONDARY``, to keep make from
deleting them. That makes them intermediate files. When the last result of a
chain is missing, make then remade every intermediate result whose stamp rule
had run in that call, although each result was newer than its stamp.

A four-rule makefile with the same pattern (a stamp rule on ``FORCE`` that
rewrites the stamp only when its content changes, a result made from the
stamp, a second stamp and result after it) showed it with GNU Make 4.4.1::

   make x-b; rm build/x/b.out; make x-b     # with .SECONDARY
   echo building a ...
   echo building b ...

   make x-b; rm build/x/b.out; make x-b     # with .NOTINTERMEDIATE
   echo building b ...

Fix
---

The results are named in ``.NOTINTERMEDIATE`` (commit 66ca131). Make no
longer deletes them and no longer remakes them unless their stamp is newer.
The release clone, started from an empty ``build/``, rebuilt the slice and
the top up to routing bit for bit: the slice views and the top's ``4_cts.odb``
and ``5_route.odb`` have the same MD5 as those of the working build.

Not done
--------

* The reproduction was a scratch makefile and is not part of the tests.
