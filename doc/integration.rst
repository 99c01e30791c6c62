Sorell-CMM integration notes
============================

Sorell-CMM is delivered as one hard block, ``sorell_cmm``, 641.358 x 340.740 um
in ASAP7. It holds the eight matcher slices as hardened instances
(``u_slice0`` to ``u_slice7``) and the receive PHY as a black box at
``u_phy``. Port behaviour is given in *Sorell-CMM interface*, and the
floorplan, clocking and power plan in *Sorell-CMM design specification*.

Release 1.0 passes the sign-off command with ``SIGNOFF PASS`` at both
levels, and every figure here comes from its builds (slice c3d65cc with its
views of 82288d9, top 5b4b609) unless it names release 1.1. Release 1.1
changes the clock distribution and the slice views. Both its levels pass
(slice 97361fc, top 66ff7e5), also in a release run from a clean clone
(README, Releases). Release 1.2, the lane-enable repair (slice 775afe6,
top d96a82e), changes the slice's ports, the lane-enable and map-frame rules
of *Sorell-CMM interface* and the PHY views. Both its levels pass with the
release bars, also in a release run from a clean clone, and the hand-off
views in ``runs/handoff_manifest.csv`` are its own, so it is the release to
integrate. Figures that name the repair come from those two builds. One check
of our own across both levels, skew, does not pass in any of them.
The runs are:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - run
     - what it is
   * - ``sorell_cmm``
     - ``signoff run signoff/sorell_cmm.toml`` on the final top database, in
       sign-off run folder ``sorell_cmm``
   * - ``cmm_slice``
     - ``signoff run signoff/cmm_slice.toml`` on the final slice database, in
       sign-off run folder ``cmm_slice``
   * - hand-off
     - ``make handoff`` on the same two databases (folder ``build/handoff``)
   * - scan-shift
     - ``make scan-shift`` on the final netlists of both levels
   * - own-checks
     - ``make own-checks`` (flat timing, skew, SLVT share, IR sum, idle
       power) on both final databases
   * - idle-power
     - the power sessions and the summary step of ``make idle-power``, with
       the clock-network breakdown, on the activity of its workload run on
       both final netlists (run folder ``checks/idle_power``, run record
       *Idle power breakdown*)

Hand-off views
--------------

``make handoff`` copies or writes every view into ``build/handoff/`` and ends
with ``MANIFEST.csv``, which gives the size and SHA-256 of each file. Before
the manifest is written, the top GDS is checked for its eight slice
instances, the PHY instance and a merged slice that matches the slice GDS
shape for shape, and each SDC is read back on the hand-off netlist, where it must give
the same slacks as the project constraints.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - file
     - content
   * - ``sorell_cmm.gds``, ``cmm_slice.gds``
     - top level with the eight slices merged, and the slice alone
   * - ``LEVEL.lef``
     - outline, pins, routing obstructions and supply pins
   * - ``LEVEL_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing model per corner, each written in a session with its corner
       alone
   * - ``LEVEL.v``, ``LEVEL_pg.v``
     - netlist without physical cells (timing, simulation), and with every
       cell and its supply pins (LVS)
   * - ``LEVEL_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - extracted parasitics
   * - ``LEVEL_MODE_CORNER.sdc``
     - constraints of each mode (``func``, ``shift``) at each corner (``ss``,
       ``tt``, ``ff``), with the port delays resolved at that corner's clock
       arrivals
   * - ``cmm_rx_phy.lef``, ``cmm_rx_phy_*.lib``, ``cmm_rx_phy.v``,
       ``cmm_rx_phy_model.sv``, ``cmm_phy_feed_pkg.sv``
     - the PHY views we wrote from the datasheet figures, a port-only stub,
       and the simulation model with the package through which a testbench
       feeds it: at each rising edge of ``clk`` the model launches the words
       that the package's feed variables hold before that edge, with
       ``rx_valid`` masked by ``ctl_lane_en`` as sampled at that edge, so a
       lane-enable write on the pins at L+3 masks the words launched from
       L+4

Points that integration must know:

* The kit has one set of extraction rules, so the three SPEF files of a level
  hold the same extraction under each corner's name.
* The project constraints place port delays relative to the mean clock
  arrival at the registers. The hand-off SDC carries those delays as plain
  numbers, resolved with the clock arrivals of the final layout, so there is
  one file for each mode and corner, and each is exact at its own corner
  only. Read at FF, the file for SS made the slice's input hold 153 ps
  optimistic (``make handoff`` check, slice c3d65cc).
* The slice's Liberty views are tables over the clock slew at the ``clk``
  pin. Their setup and hold checks at the inputs carry the constraints'
  on-chip variation derates. Each arc from the clock to an output comes as a
  late copy and an early copy (the early copy marked ``sdf_cond : "early"``,
  so that OpenSTA keeps both), and the reader's own derate of 1.05 late and
  0.95 early applies to them. A reader with other derates must write the
  views again from the final database.
* An output of the slice that drives a long wire at the top is modelled as a
  lumped load, which reads up to 19.5 ps more setup slack and up to 13.7 ps
  less hold slack than flat timing on 55 pins at SS and 81 at FF. The least
  flat slack among them is 180.5 ps (setup, SS) and 134.8 ps (hold, FF).
* The ``cmm_rx_phy`` cell in the top GDS is an empty frame, and the PHY layout
  must be merged in its place. The SRAM cells in the slice are empty too,
  because the kit has no layout for them.
* The SRAMs have typical-only timing views, which the slice constraints
  derate by 10%. Every figure that rests on them is an estimate.

The corners are those of the ASAP7 libraries: SS at 0.63 V and 100 C, TT at
0.70 V and 25 C, FF at 0.77 V and 0 C.

Pins
----

Every signal pin is on the east edge (x = 641.358 um), alternating between
M4 and M6 on a slot of about 0.26 um, between y = 150.6 and 190.4 um. The
spine runs between y = 150.12 and 190.62 um, so the pins face it. Positions
are pin centres from the die origin, taken from ``sorell_cmm.lef`` of the
hand-off.

.. list-table::
   :header-rows: 1
   :widths: 26 10 12 22 30

   * - pin
     - side
     - layer
     - position y (um)
     - order, south to north
   * - ``scan_out[26:0]``
     - east
     - M4, M6
     - 150.588 to 157.356
     - bit 26 first (M4), bit 0 last (M4)
   * - ``result_data[0]`` to ``[48]``
     - east
     - M6, M4
     - 157.648 to 170.128
     - bit 0 first (M6), ascending
   * - ``clk``
     - east
     - M4
     - 170.364
     - between ``result_data[48]`` and ``result_valid``
   * - ``result_valid``
     - east
     - M6
     - 170.640
     -
   * - ``result_data[95]`` to ``[49]``
     - east
     - M4, M6
     - 170.892 to 182.844
     - bit 95 first (M4), descending
   * - ``rst_n``
     - east
     - M6
     - 183.120
     -
   * - ``scan_en``
     - east
     - M4
     - 183.372
     -
   * - ``scan_in[26:0]``
     - east
     - M6, M4
     - 183.632 to 190.416
     - bit 0 first (M6), ascending
   * - ``VDD``, ``VSS``, ``VDD_PHY``
     - top face
     - M9
     - under the bumps
     - see Supplies and bumps

The block routes signals up to M7 and uses M8 and M9 for power only, so no
chip-level signal can pass over it.

Clock
-----

``clk`` is the only clock. It runs at 1.0625 GHz (941 ps) in ``func`` and at
100 MHz in ``shift``. The constraints allow 28 ps of setup and 8 ps of hold
uncertainty for jitter and for skew outside the block. One tree from the
``clk`` pin feeds the slices, the top registers and the PHY clock pin, so the
chip delivers no separate clock to the PHY.

.. list-table:: Mean clock insertion from the ``clk`` pin at the top's registers (ps)
   :header-rows: 1

   * - corner
     - repair
     - release 1.1
     - release 1.0
   * - SS
     - 673.1
     - 719.6
     - 893.9
   * - TT
     - 488.2
     - 522.2
     - 642.1
   * - FF
     - 381.3
     - 408.0
     - 495.9

The mean is taken over the top registers, with the slices as their
Liberty views, and it is the arrival that the constraints reference. It comes
from the clocks check of each release's top sign-off run (figures
``clock_arrival_clk_func_SS_ns`` and so on). Timed flat across both levels at
SS with late arrivals (``make skew``), the repaired build's top registers
arrive between 677.6 and 768.9 ps, the slice registers between 717.0 and
762.3 ps, and the PHY clock pin at 702.6 ps (release 1.1: 734.4 to 831.5 ps,
743.1 to 776.2 ps and 762.5 ps; release 1.0: 883.5 to 1,133.4 ps, 983.4
to 1,038.9 ps and 945.8 ps). The Liberty tree paths of the 1.1 hand-off
views are not given here.

Port budgets
------------

Both port budgets count from the mean clock arrival at the block's registers,
not from the edge at the ``clk`` pin. This is how the functional constraints
of the top place them, and sign-off times them that way.

.. list-table::
   :header-rows: 1
   :widths: 16 24 16 22 22

   * - port
     - constraint in ``func``
     - inside the block
     - hand-off SDC at SS, from the ``clk`` edge
     - hand-off Liberty at SS
   * - ``rst_n``
     - input delay 470 ps max, 0 ps min
     - 443 ps (941 - 28 - 470)
     - 1,420.1 ps max, 837.7 ps min
     - setup -585.5 ps, hold 744.4 ps
   * - ``result_valid``, ``result_data``
     - output delay 420 ps max, 0 ps min
     - 493 ps (941 - 28 - 420)
     - -530.1 ps max, -837.7 ps min
     - ``clk`` to ``result_valid`` 1,210 ps, to ``result_data``
       1,142 to 1,312 ps
   * - ``scan_in``
     - hold only (setup not checked in ``func``)
     - none
     - 1,420.1 ps max, 837.7 ps min
     - hold only
   * - ``scan_out``
     - hold only (setup not checked in ``func``)
     - none
     - -530.1 ps max, -837.7 ps min
     - from the falling ``clk`` edge
   * - ``scan_en``
     - held at 0
     - none
     - case analysis 0
     - no arc

The Liberty arcs are read at the 5 fF that the constraints put on the
outputs, interpolated in the tables (``result_valid``'s table starts at
11.52 fF and is extended), and they carry no on-chip variation derate; the
input checks do carry it. At SS the port slacks of the hand-off SDC check,
which agree with run ``sorell_cmm``, are:

* inputs: setup +77.0 ps, hold +58.5 ps
* outputs: setup +30.1 ps, hold +245.8 ps

The 493 ps of the result ports do not include the block's clock insertion.
They cover the port register's clock-to-output, the buffers and the wire to
the east edge, and whatever the port register's clock runs behind the mean.
Seen from the ``clk`` pin, a result leaves up to 1,312 ps after the edge at SS,
more than one period later. This is correct only if the sorter's capture
clock arrives with the same insertion as our registers, which the design
specification assumes (Clocking, Result port registers). A sorter clocked at
the chip's edge without that insertion must use the Liberty arcs, and then
the 420 ps output delay cannot be met at SS.

``rst_n`` is synchronous and active low, and the block has no reset
synchronizer. The chip must drive it from the ``clk`` domain within the input
delay above. The reset is registered beside its port. The minimum reset length
(4 cycles) and the cycles in which words are dropped are given in
*Sorell-CMM interface*, Reset.

Scan
----

The block has 27 scan chains on ``scan_in[26:0]`` and ``scan_out[26:0]``,
with ``scan_en`` as the only test control. All scan flops are SDFH, which
have only an inverting output, so a chain inverts from flop to flop and
delivers the bit that entered N cycles earlier, inverted when N is odd.

.. list-table::
   :header-rows: 1

   * - chains
     - through
     - flops per chain
     - lockup latch
   * - 3s, 3s+1, 3s+2 (s = 0 to 7)
     - slice s
     - 741, 742, 742
     - one at the end of each chain, inside the slice
   * - 24, 25, 26
     - top registers
     - 1,102, 1,102, 1,103
     - one at the end of each chain

The chains hold 21,107 scan flops, and no register is left off a chain
(scan-shift, top level). The lockup latches are transparent while ``clk`` is
low, so ``scan_out`` changes after the falling edge, and the top Liberty
gives its arcs from that edge.

To shift:

* Raise ``scan_en`` while ``clk`` is low. It selects the scan input of every
  flop and opens every clock gate through the gates' test enable.
* Run ``clk`` at 10 ns. In ``shift`` the constraints time ``scan_en``,
  ``scan_in`` and ``rst_n`` with an input delay of 3,000 ps max and 0 ps min,
  and ``scan_out`` with an output delay of 3,000 ps, all from the mean clock
  arrival.
* Hold ``scan_en`` at 0 in functional operation.

The scan-shift run raised ``scan_en`` with ``clk`` low, held ``rst_n`` and
every functional input low, and shifted each chain past its length. Every
chain delivered after exactly its flop count, with the expected inversion.
Capture cycles were not simulated.

Supplies and bumps
------------------

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - net
     - bumps
     - power and current at TT
     - static drop, slice / top / sum
     - runs
   * - ``VDD``
     - 50 over the core, alternating with ``VSS`` on an array of 14 columns
       and 8 rows, 20 um pads
     - 899 mW, 1.28 A
     - 0.42% / 1.24% / 1.66%
     - ``cmm_slice``, ``sorell_cmm``, own-checks
   * - ``VSS``
     - 50 over the core, 13 over the PHY
     - 1,050 mW returned, 1.50 A
     - 0.41% / 1.21% / 1.63%
     - ``cmm_slice``, ``sorell_cmm``, own-checks
   * - ``VDD_PHY``
     - 14 over the PHY, alternating with ``VSS`` on a 20 um array, 12 um
       pads
     - 150 mW, 0.21 A (assumed 0.7 V)
     - n/a / 0.63% / 0.63%
     - ``sorell_cmm``, own-checks

The limit is 2.5% per rail, shared as 0.7% in the slice and 1.8% at the top.
The powers are the ``Total power`` lines of the ``ir`` logs of run
``sorell_cmm``, on the workload's loaded window at TT with 0.7 V supplies. They
rest on the SRAMs' typical-only views and on the PHY's stated 150 mW, so they
are estimates. The drops are measured from ideal bumps, and the package's drop
comes on top of them. The sums are those of ``make ir-sum``.

The core array's columns lie on a 44.928 um pitch, three to each slice pitch
of 134.784 um, from x = 22.896 to 606.960 um, so that a column runs on the
centre line of every slice. Its 8 rows lie on a 40 um pitch from
y = 30.370 um. ``VDD`` sits where the column and row indices add to an even
number and ``VSS`` where they add to an odd one. Sites over the PHY and its
halo are left out. Over the PHY a 3 x 9 array on a 20 um pitch starts at
(11.080, 90.448) um, with ``VDD_PHY`` on even sums and ``VSS`` on odd ones.
The counts follow from these arrays on the final die and PHY outline, and the
floorplan stage stops unless its feed points match the committed
``flow/sorell_cmm/bumps.toml`` that sign-off reads. Each bump lands on the M9
straps of its net (2 um wide, seven to a column pitch).

Receive PHY
-----------

``u_phy`` is placed fixed at (1.080, 80.448) um, orientation R0, so it spans
x = 1.08 to 61.08 um and y = 80.448 to 260.448 um on the west edge, centred on
the spine. A placement blockage from (1.08, 70.448) to (71.08, 270.448) um
keeps a 10 um halo free of cells on its north, east and south sides. The PHY
abstract blocks M1 to M7 over the whole cell except its pin shapes, which lie
on the east edge (0.288 um deep, on M4 and M6) and are reached from outside
the cell. The block's M5 to M7 straps stop 2 um east of the PHY, so that
the pins can be reached on M4 and M6. Its supply is ``VDD_PHY`` and ``VSS`` on
M8 stripes, which the block's M9 straps over the PHY (2.0 um wide, 6.418 um
pitch) connect to the bumps above.

The PHY views assume the datasheet figures: 120 ps of internal clock insertion
inside the arcs, outputs valid 240 ps after the clock pin and held 50 ps at
every corner (each output has a late and an early arc in all three Liberty
views), control inputs with 80 ps setup and 25 ps hold, and 150 mW from
``VDD_PHY``. If the delivered PHY differs, the views must be written again and
the PHY strip timed again, because its hold margins are a few tens of
picoseconds.

Idle power
----------

Idle means that the clock runs and no map word or candidate arrives. The
limit is standard-cell power at most 15% of full load. The figures come from
the workload run of the testbench on the final netlists of both levels, with
full load over its loaded window (505.8 to 1940.8 ns) and idle over its idle
window (2076.3 to 2565.6 ns), at TT (run idle-power).

.. list-table:: Idle standard-cell power at TT
   :header-rows: 1

   * - level
     - full load (mW)
     - idle (mW)
     - idle / full load
     - free-running branches
     - first clock gates
     - top logic
   * - ``cmm_slice``
     - 5.256
     - 0.285
     - 5.4%
     - 83.5%
     - 0.4%
     - n/a
   * - chip (``sorell_cmm`` with its slices)
     - 60.193
     - 3.909
     - 6.5%
     - 88.9%
     - 0.7%
     - 0.9%

The shares are of the idle standard-cell power. They come from a walk of the
clock network from the ``clk`` pin through buffers, inverters and clock gates,
which tells cells apart by their Liberty data rather than by name.
Free-running cells are the tree cells and registers that no gate precedes.
The first gates are those that the free-running branches drive: in every
slice the root gate and its two boundary data gates, and at the top its 55
gates. Top logic is every top-level cell off the tree, gated registers
included. The rest of the chip's idle power is slice logic (8.9%) and the
gated trees (0.6%). SRAM and PHY power are not
part of the figure.

Most of the idle power is the clock that never stops: the slice free-running
branches (22 of their 30 cells per slice are delay buffers) and the top's
trunk and free-running register tree. The gates themselves cost little.

Known limits
------------

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - item
     - figure
     - run
   * - clock skew across both levels
     - 91.3 ps at SS over 21,189 register clock pins in the repair
       (97.1 ps in release 1.1, 249.9 ps in 1.0), against 30 ps, with
       26.5 ps inside the slice alone
     - own-checks
   * - slice view outputs
     - lumped output loads read up to 19.5 ps apart from flat timing on
       outputs with 180 ps of slack or more; the worst boundary paths agree
       within 1.8 ps (runs/slice_view_boundary.rst)
     - ``cmm_slice`` views
   * - SRAM views
     - typical only, 10% derate, so SRAM timing and power are estimates
     - ``cmm_slice``
   * - PHY views
     - written from the datasheet figures, not from a delivered PHY
     - ``sorell_cmm``

Flat timing across both levels passes at every corner in both modes
(own-checks of the repair: setup +36.0 ps at SS, hold +16.6 ps at SS and
FF). The skew stands in
``signoff/pending`` with its cause.
