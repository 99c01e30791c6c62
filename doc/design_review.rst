Design review
=============

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan, and who worked concrete cases through it. A second
set of cases came from a later reading of the plan and the requirements;
the two that held are S2 and S3 below. Its first case, S1, that balanced
result port registers overrun the output budget, counts the 420 ps from the
``clk`` port, while the budget counts from the mean clock arrival at the
registers (see the plan, Result port registers), so it needed no fix. Every finding
below is fixed in the plan and in the specification. The last column names the test or run that shows the case.
Bench runs are the ``+test=`` runs of the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - A slice that is idle (root gate closed) when reset is asserted never
       sees it, so stale set states, written bits and thresholds survive; or
       it sees the release only on the edge that captures the first word.
     - high
     - The slice reset register and the boundary valid flops are on the
       free-running branch, and the root gate enable includes the reset state
       for one cycle beyond release.
     - Bench ``reset`` (idle slice reset, pre-reset event id gives
       ``map_miss``, unwritten entry gives ``path_miss``, word in the first
       cycle after reset); four-state Icarus run.
   * - R2
     - The candidate valid reaches the root clock gate of an idle slice 50
       to 140 ps too late at SS, so the first word after idle is lost.
     - high
     - Boundary input registers are outside the root gate; the root gate
       enable comes only from registers inside the slice.
     - Slice ``signoff`` gating slack in ``func`` at SS; bench ``workload``
       and ``reset`` (first words after a long idle stretch).
   * - R3
     - Only headers carried a kind, so after a lost word a data word was
       taken as a header or candidate and the stream never realigned.
     - high
     - Every channel-8 word carries its kind; orphan data is dropped and
       counted; an interrupted packet is abandoned and nothing commits
       without all its beats.
     - Bench ``packets`` (truncated packet, candidate between header and
       data, orphan data), ``reset`` (packet cut by reset).
   * - R4
     - Inferred clock gates with their test enable tied low make register
       groups shift only on some cycles in ``shift``.
     - medium
     - Every clock gate is a ``cmm_clock_gate`` instance with its test
       enable on ``scan_en``; synthesis infers none.
     - Scan shift simulation through every chain at both levels, on the
       final netlists.
   * - R5
     - A short last frame or a truncated packet kept the root gate open
       through the idle stretch.
     - medium
     - The root gate enable holds only registered input valids, stage
       valids and the reset state.
     - Bench ``workload``: its idle window follows a short frame and a
       truncated packet; idle power against full load.
   * - R6
     - A stock mesh gives about 4% top drop against its share, worse on
       ``VDD_PHY``.
     - high
     - Split 0.7% slice, 1.8% top; M7 to M9 straps derived for the
       macro-band density; denser ``VDD_PHY`` bumps.
     - ``signoff`` ir at both levels with the bump sources; sum of the two
       levels' drops per rail.
   * - R7
     - Hold buffers, scan hold buffers, taps and tree add 340 to 670 um2 to
       the planned slice area.
     - medium
     - The slice outline is set from the area measured at placement; die
       height follows two slices plus the spine.
     - Floorplan check at placement and after routing.
   * - R8
     - At FF the PHY's 50 ps data hold and 25 ps control hold leave -3 ps and
       -33 ps once the cross-level skew target is spent.
     - medium
     - The PHY clock pin and the PHY-interface registers share one leaf
       branch with at most 10 ps of local skew; delay cells fix the rest.
     - Hold on the PHY pins at every corner in top-level ``signoff`` and
       in flat timing.
   * - R9
     - A ``test_mode`` port drove nothing.
     - low
     - No ``test_mode`` port; gate test enables use ``scan_en``.
     - ``signoff`` exceptions and structure at both levels.
   * - R10
     - With ``WINDOW`` = 2 an aligned window on eta 62 to 63 was flagged off
       the map because the address logic assumed two blocks.
     - low
     - A window is flagged only when one of its own towers is outside the
       map.
     - Reference model self-check; bench ``edges`` at ``WINDOW`` = 3 and
       the second bench at ``WINDOW`` = 2.
   * - S1
     - Balanced result port registers, about 900 ps into the tree, leave
       nothing of the 420 ps output budget counted from the ``clk`` port.
     - none
     - None: the budget counts from the mean register clock, so the
       insertion cancels.
     - Flat timing of the final builds: result ports +109.9 ps at SS and
       +75.8 ps hold at FF (run record *Result port slack on the built
       tree*).
   * - S2
     - A map header launched one cycle after a candidate reached the near
       slice column before the candidate read the map, so the candidate got
       ``map_miss`` there but matched in the far column.
     - high
     - Every slice's map words pass four station registers, so every slice
       updates its sets at the candidate's map-read edge; the order is
       defined by launch cycle at the PHY pins, a header in the same cycle
       not being seen.
     - Bench ``order`` (header and last word at C-1, C and C+1 in each
       column).
   * - S3
     - A threshold written by a packet that follows a candidate changed
       that candidate's decision.
     - medium
     - Threshold writes travel down the pipeline in their own slot and
       commit at the decision edge; a write affects only candidates after
       its last data word.
     - Bench ``order`` (threshold and path-table writes around a
       candidate).

Release results
---------------

The tests and runs below were run on the working builds (slice c3d65cc with
its views of 82288d9, top 5b4b609) and their sign-off runs; a clean clone
built the same databases (run record *Release build*). Figures of the top
that changed with its rebuild on the derated slice views are given for
5b4b609.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - id
     - result
   * - R1, R3, S2, S3
     - Bench runs ``reset``, ``packets``, ``order`` and ``workload`` pass
       in both sign-off runs (``bench``, 13 of 13 items at the top); the
       four-state run passes.
   * - R2
     - Slice sign-off passes, gating checks included (setup +23.5 ps at
       SS); bench ``workload`` and ``reset`` pass.
   * - R4
     - ``make scan-shift`` passes at both levels: 27 chains, 21,107 scan
       flops, none off a chain.
   * - R5
     - ``make idle-power``: idle is 6.5% of full load for the chip, 5.4%
       for the slice, against 15%.
   * - R6
     - Sign-off ``ir`` passes at both levels (slice 0.42% and 0.41%, top
       1.24%, 1.21% and 0.63% on ``VDD_PHY``); ``make ir-sum`` passes
       (1.66%, 1.63%, 0.63% against 2.5%).
   * - R7
     - Slice outline 18,543 um2 against 18,545 um2 (sign-off ``goals``);
       placement and routing checks pass.
   * - R8
     - Top sign-off hold passes at FF (+10.3 ps); flat timing across both
       levels passes hold at every corner (+11.0 ps at FF) and setup
       (+6.4 ps at SS), so no PHY pin misses either.
   * - R9
     - Sign-off ``exceptions`` and ``structure`` pass at both levels.
   * - R10
     - Reference model self-check and ``make bench-window2`` pass in CI;
       bench ``edges`` passes in both sign-off runs.
   * - S1
     - Top at SS, from the hand-off SDC check of 5b4b609 (the same slacks
       as the project constraints): outputs +30.1 ps setup, +245.8 ps
       hold; +123.5 ps hold at FF.

For the lane-enable repair (slice 775afe6, top d96a82e), whose PHY views give
the PHY data an early arc of 50 ps and a late one of 240 ps at every corner,
R8 reads as follows in the top's sign-off run: worst hold +16.6 ps at SS, on
the PHY data; +22.6 ps at TT, where the PHY data has +24.1 ps; +16.8 ps at FF,
where the PHY data is not among the five reported paths (+16.8 to +17.6 ps),
so it has +17.6 ps or more.
Flat timing across both levels passes hold at every corner (+16.6 ps at SS
and FF, +22.3 ps at TT) and setup (+36.0 ps at SS).

Review of the clock distribution
--------------------------------

The distribution of release 1.1 (specification, Clocking, Distribution and
Budget) changed the architecture, so it was reviewed the same way, by a
reviewer who had only the requirements and the specification.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix or reason
     - test or run
   * - C1
     - The port budgets leave no share for skew or on-chip variation. A
       slice launch 10 ps late and a top capture 14 ps early, both inside
       the skew budget, fail a path that uses its port budget exactly by
       24 ps; the unshared 400 ps on each side of a path within one column
       cost about 38 ps more. About 56% of the boundary bits cross columns,
       against the plan's claim that most paths stay in one column.
     - medium
     - The Budget section now states the on-chip variation of the unshared
       clock paths and the cross-column share, and the Distribution section
       no longer claims that most paths stay in one column. The port budgets
       stay as they are: sign-off and flat timing time every path with
       propagated clocks and the derates, and they are the check.
     - Top sign-off timing, flat timing (setup at SS, hold at FF).
   * - C2
     - The PHY clock pin has its own line from the first column's tap, and
       the PHY interface registers hang on three band lines, so the two share
       only the tap, with about 400 ps unshared on each side. By hand, hold
       on the PHY data is 50 - 8 - 10 - 38 = -6 ps, and the controls need
       81 ps of launch delay, not 43 ps.
     - medium
     - Not changed in this release. The pin's line is balanced to the mean
       of the PHY interface registers, and sign-off times the PHY pins at
       every corner with the derates, fixing what is short with delay
       cells. The
       proposed change is one free-running line to the PHY strip that
       splits into the pin and the three bands only in its last stages.
     - Top sign-off hold at every corner (PHY pins); flat timing.
   * - C3
     - A short free-running branch in the slice would put the boundary
       valid flops about 350 ps ahead of the gated registers.
     - medium
     - The slice's free-running branch is delayed by its own buffers to the
       mean of the gated registers (28 delay buffers; the free-running
       registers lie 4.8 ps after the slice mean). The specification's
       "short" was wrong and is changed.
     - Slice ``make skew`` figures in runs/slice_clock_tree.rst; slice
       sign-off.
   * - C4
     - The balance is made at SS only, and the top's RVT lines and the
       slice's LVT tree scale differently to FF, so hold across the levels
       drifts at FF.
     - medium
     - The Budget section states it. Hold at FF is checked by sign-off and
       by flat timing, which fix or show what is short. The skew at FF is
       not measured by a project check.
     - Top sign-off hold at FF; flat timing at FF.
   * - C5
     - The first column's tap drives four lines where the other taps drive
       one, and 90 um more wire would make it 6 ps late.
     - low
     - The three band lines start beside the tap, within 1.5 um, so the tap
       carries two more BUFx4 inputs (about 1 fF) and no wire. The PHY line
       starts at the end of the spine band's line, not at the tap.
     - Tap arrivals at the tree stage (runs/clock_distribution.rst).
   * - C6
     - Scan chains 24 to 26 cross from one top region to another without a
       lockup latch, with up to 74 ps of skew and on-chip variation against
       a 30 to 40 ps shift path.
     - low
     - The shift paths are timed in ``shift`` with the derates and repaired
       for hold like any other path.
     - Top sign-off hold in ``shift``; ``make scan-shift``.
   * - C7
     - The Top die section gives a 142 um column pitch; the slices stand
       134.8 um apart.
     - low
     - Corrected (3 x 134.8 = 404 um of spine).
     - None needed.
