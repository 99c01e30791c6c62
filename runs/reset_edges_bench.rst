Reset edges bench
=================

The interface gives a reset rule edge by edge (*Sorell-CMM interface*, Reset)
and a fixed cut for every status field (Results). The locked top-level bench
checks reset with a few directed cases and reads status payloads within a
tolerance window, because the reference model gives a status payload as the
counters stand at the request's launch edge, not at its cuts. We added a
second top-level bench, ``tests/reset_edges_tb.sv``, that checks both rules at
every launch edge around a reset. The top's sign-off configuration runs it as
an extra bench, so it counts for the top's coverage and mutant checks but not
at a release, where only the design's own bench binds.

What it checks
--------------

Edges are launch edges at the PHY pins, with a the first edge at which
``rst_n`` is sampled low and r the first at which it is sampled high again.
Each run has eight resets of 4 cycles (11 cycles with ``+reset_cycles=11``)
over about 2,250 edges.

* A candidate at every edge from a-16 to r+8, on slice 0 in every run and on
  each other slice in at least one run, over a complete map frame. A
  candidate launched at a-10 or earlier gives exactly its result at L+13, one
  from a-9 to r+2 gives none, and one from r+3 on is processed with the set
  states that reset leaves (``map_miss`` for event 0).
* ``result_data`` is all zeros whenever ``result_valid`` is low, at every
  edge.
* Counts worked out by hand from the cuts, apart from the model: a
  selector 8 request at a-10 reads ``orphan_data`` 8 higher after orphan
  data words at every edge from a-9 to a-2 (7 higher at a-11), a selector 0
  request at a-10 reads ``dropped`` 3 higher for map words launched from a-9
  to a-7, and requests at r+3 and r+4 see only the words taken after reset.
* Status requests at a-9 and r+2 give no result. Other status payloads are
  the model's state at the cut edges.
* The PHY control pins as the PHY model sees them: a write whose data word is
  launched at a shows at a+3 and the reset values at a+4; one launched at a+1
  never shows; a write after reset shows at L+3.

Runs
----

On the RTL of 775afe6 (``verilator --binary --timing``, ``+period_ns=0.941``):

.. list-table::
   :header-rows: 1

   * - run
     - results due
     - outcome
   * - ``+seed=1``
     - 61
     - BENCH PASS, 0.03 s
   * - ``+seed=2``
     - 61
     - BENCH PASS, 0.03 s
   * - ``+seed=3``
     - 61
     - BENCH PASS, 0.03 s
   * - ``+seed=4 +reset_cycles=11``
     - 61
     - BENCH PASS, 0.03 s

The runs also passed with random initial register state (Verilator
``--x-initial unique``, three seeds). In the top's sign-off run
``--only design,bench,coverage,mutants`` (``build/signoff/extra_sorell_cmm``)
the four runs passed with no mutant on, and the mutant check passed with the
same three survivors as before (12, 92 and 98).

Seen to fail
------------

Each change below was made in a copy of ``rtl/`` only, and the bench built
against the copy. The first failing line of ``+seed=1``:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - change
     - first failing line
   * - ``cmm_phy_if.v``: channel capture ``rx_valid[channel] & 1'b1`` (words
       taken during reset)
     - ``MISMATCH edge 558 (a+19, r+15): result ... where none is due
       (launch edge 545 (a+6, r+2))``
   * - ``cmm_merge.v``: ``result_valid <= merged_valid``
     - ``MISMATCH edge 543 (a+4, r+0): result ... where none is due (launch
       edge 530 (a-9))``
   * - ``cmm_phy_if.v``: control-pin reset taken out (``if (1'b0)``)
     - ``MISMATCH edge 1345 (a+4, r+0), reset values from a+4: lanes 139 eq
       3, expected lanes 1ff eq 0``
   * - ``cmm_merge.v``: ``result_data <= merged_data``
     - ``MISMATCH edge 543 (a+4, r+0): result_data 184eb800... while
       result_valid is low``
   * - ``cmm_mapbuf.v``: set states kept through reset
     - ``MISMATCH edge 559 ..., word launched at edge 546 (a+7, r+3): map_miss
       0 (expected 1)``
   * - ``cmm_reset.v``: one fan-out stage fewer (``tree_rst_n =
       first_rst_n``)
     - ``MISMATCH edge 542 (a+3): no result for the word launched at edge 529
       (a-10)``
   * - ``cmm_decide.v``: threshold reset taken out (``if (1'b0)``)
     - ``MISMATCH edge 1961 (a-3), word launched at edge 1948 (a-16): veto 1
       (expected 0) quality 0 (expected 2)``
   * - ``cmm_decide.v:68``: ``s10_cand & 1'b1`` (slice mutant 4)
     - none: BENCH PASS in all four runs

Every other change failed in all four runs.

Slice mutant 4
--------------

Slice mutant 4 lets a slice load a result in the cycle that its reset
arrives. With it, the slice's ``res_valid`` rises once more after edge a+4,
for the candidate launched at a-7. The merger ANDs each slice's valid with
its own reset leaf, and that leaf and the slice's reset register are each one
register after the reset tree, so they are equal at every edge and the extra
valid is always masked at the top's pins. A probe copy of the bench (not kept)
showed the mutant at the top only with a one-cycle ``rst_n`` pulse, below the
4-cycle minimum: a result from a-7 then appears at r+5. No top-level bench
within the interface can catch it. The project's four-state run does, because
it watches the slice's ``res_valid``, but the slice's sign-off configuration
takes no extra bench at slice level (``extra_bench`` has no instance key), so
the sign-off mutant check still counts it as a survivor.

Not covered
-----------

* Candidate fields and the ``short`` and set-state status fields come from
  the reference model, so they are not independent of it.
* The threshold-reset case is caught through thresholds that the run sets
  before an earlier reset, which depends on the seed.
* Resets shorter than 4 cycles (refused as a stimulus error), ``WINDOW`` 2,
  the gate-level netlists, and a reset inside a path-table or threshold
  packet are not run by this bench.
