Sorell-CMM integration notes
============================

Sorell-CMM is delivered as one hard block, ``sorell_cmm``, of about
670 x 360 um in ASAP7. It contains the eight matcher slices as hardened
instances (``u_slice0`` to ``u_slice7``) and the receive PHY as a black box at
``u_phy``. The ports and their behaviour are given in *Sorell-CMM interface*,
and the floorplan, clocking and power plan in *Sorell-CMM design
specification*.

These notes describe the views we intend to hand over and what the block
expects at its pins. The figures below come from the first full pass through
layout and sign-off, in which the slices are signed off and the top is not.
The top's own views have not been written from that build yet.

Hand-off views
--------------

``make`` writes the top-level views under ``build/sorell_cmm/views/`` and the
slice views under ``build/cmm_slice/views/``. The build folder is not part of
the repository, so the views are rebuilt from a checkout.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - view
     - file
     - content
   * - layout
     - ``sorell_cmm.gds``
     - top level with the eight slice layouts merged. The PHY cell is an empty
       frame, and its layout comes from the SerDes team.
   * - abstract
     - ``sorell_cmm.lef``
     - outline, pins, routing blockages and supply pins
   * - timing
     - ``sorell_cmm_ss.lib``, ``sorell_cmm_tt.lib``, ``sorell_cmm_ff.lib``
     - one Liberty view per corner
   * - netlist
     - ``sorell_cmm.v``
     - final netlist with scan, slices and PHY as instances
   * - parasitics
     - ``sorell_cmm_ss.spef``, ``sorell_cmm_tt.spef``, ``sorell_cmm_ff.spef``
     - extracted parasitics of the top level, one file per corner
   * - constraints
     - ``sorell_cmm_func.sdc``, ``sorell_cmm_shift.sdc``
     - the committed constraints of the two modes

The corners are those of the ASAP7 libraries:

.. list-table::
   :header-rows: 1

   * - corner
     - supply
     - temperature
   * - SS
     - 0.63 V
     - 100 C
   * - TT
     - 0.70 V
     - 25 C
   * - FF
     - 0.77 V
     - 0 C

Each Liberty view is written in a session with its corner alone. With several
corners loaded, the fast view takes the slow clock-to-output and hides hold
misses at the chip level.

The SRAMs inside the slices have typical-only views. Their paths are timed
with a 10% derate, so the SRAM-related figures in these views are estimates.

Receive PHY views
-----------------

We wrote the PHY's abstract, timing views and simulation model from the
SerDes team's datasheet figures, since the PHY itself is a black box here.
The LEF and the three Liberty views are in ``views/`` with the script that
generates them, the simulation model is in ``tb/`` and a stub with ports only
is in ``rtl/``. The views assume:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - assumption
   * - outline
     - 60 x 180 um, on the west die edge, centered on the spine
   * - pins
     - on the east edge on M4 and M6, map channels 0 to 3 on the south half,
       channels 4 to 7 on the north half, channel 8, controls and ``clk`` at
       the middle
   * - clock
     - 120 ps of internal insertion, already inside the timing arcs
   * - outputs
     - valid 240 ps after the clock pin (SS and TT views), held 50 ps (FF
       view)
   * - control inputs
     - 80 ps setup and 25 ps hold, referenced to the clock pin
   * - keep-out
     - 10 um halo free of cells, M1 to M7 blocked over the PHY except for a
       pin access strip along its east edge
   * - supply
     - ``VDD_PHY`` and ``VSS`` on M8 stripes over the whole PHY, 150 mW
       from ``VDD_PHY``

If the delivered PHY differs from these figures, the views must be generated
again and the PHY-strip timing checked again, because the hold margins there
are a few tens of picoseconds.

Clock
-----

``clk`` enters on the east edge at the spine. It is the only clock of the
block. It runs at 1.0625 GHz (941 ps) in ``func`` and at 100 MHz in
``shift``. The block's timing allows 28 ps of setup uncertainty and 8 ps of
hold uncertainty for jitter and for skew outside the block.

Inside the block one balanced tree feeds the slice and top registers,
the result port registers included. The PHY is
clocked from the block's tree, so the chip delivers no separate clock to it.
The insertion delay from the ``clk`` pin to each group is filled in from the
clock-tree run.

Reset
-----

``rst_n`` is synchronous and active low, and the block has no reset
synchronizer. The chip must deliver it synchronous to ``clk``, with at most
470 ps of input delay after the clock edge at the ``clk`` pin. The reset is
registered beside the port. The minimum length and the cycles in which words
are dropped are given in *Sorell-CMM interface*, Reset.

Results
-------

``result_valid`` and ``result_data[95:0]`` leave on the east edge at the
spine, toward the sorter. The sorter gets one word per cycle at most and
cannot stall the block. The sorter's timing is given as a 420 ps output
delay, so the block must drive the ports within 941 - 28 - 420 = 493 ps of the
clock edge at its ``clk`` pin, including its own clock insertion. The minimum
output delay is 0 ps, and the hold margin at the sorter follows from the
measured shortest clock-to-output.

Supplies and bumps
------------------

.. list-table::
   :header-rows: 1

   * - net
     - load (estimate)
     - bumps
   * - ``VDD``
     - 612 mW, about 0.87 A at 0.7 V
     - about 40 um pitch over the core, alternating with ``VSS``
   * - ``VDD_PHY``
     - 150 mW, about 0.21 A if at 0.7 V
     - about 24 um pitch over the PHY, alternating with ``VSS``
   * - ``VSS``
     - return of both
     - common to both arrays

M8 and M9 carry power only, and the block routes signals up to M7, so no
chip-level signal can pass over the block. The static drop of the block is
held to 2.5% per rail, measured from the bumps. The package's drop comes on
top of that. The load figures assume 3 mW per map SRAM and 6 mW per path
table at full load.

Scan
----

The block has 27 scan chains on ``scan_in[26:0]`` and ``scan_out[26:0]``,
with ``scan_en`` as the only test control. All ports are on the east edge.
Chains 3s to 3s+2 run through slice s and chains 24 to 26 through the top.
The scan flops have only an inverting output, so a chain inverts from flop to
flop. ``scan_en`` must be held at 0 in functional operation. Shift runs at
10 ns with ``scan_en`` held at 1. All clock gates open in shift through
``scan_en``. Chains 0 to 23 hold 741 or 742 flops and chains 24 to 26 hold
1,102, 1,102 and 1,103, each with one lockup latch at its end.

Figures
-------

The measured figures come from the builds of commit 09e5f21, the top's
sign-off run (recorded in runs/top_route.rst) and ``make scan-shift
own-checks``.

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - measured
   * - latency, PHY pins to result ports
     - at most 14 cycles
     - 13 cycles
   * - setup and hold slack, both modes, SS and FF
     - 0 ps or more
     - setup +12.5 ps, hold -2.5 ps at FF on three scan paths (top timed with the slice views); flat across both levels setup -4.8 ps, hold -2.5 ps
   * - result ports, from the mean clock arrival to the port
     - at most 493 ps
     - within the budget in the top sign-off run
   * - clock insertion of the balanced group
     - from the tree
     - 904 ps mean at SS
   * - static IR drop, ``VDD``, ``VSS``, ``VDD_PHY``
     - at most 2.5%
     - 3.05%, 16.47% and 0.71%, summed over both levels
   * - idle standard-cell power
     - at most 15% of full load
     - 5.8% of full load
   * - SLVT share
     - at most 35% of cells
     - 5.9%
   * - longest scan chain
     - about 1,200 flops
     - 1,103 flops
   * - die size
     - about 670 x 360 um
     - 641.4 x 340.7 um
