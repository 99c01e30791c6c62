Sorell-CMM design specification
===============================

Sorell-CMM is the calorimeter muon-quality matcher of the Level-1 muon trigger
ASIC. For each muon candidate it looks up the expected path through the
calorimeter, reads a window of towers around the path at two depth crossings,
sums the EM and hadronic energy of each window and decides whether the
deposits look like a minimum-ionizing particle. Eight identical slices
(``cmm_slice``, instances ``u_slice0`` to ``u_slice7``) do the matching, one
per phi sector. The top level (``sorell_cmm``) receives maps, candidates and
configuration from the receive PHY, routes them to the slices and merges the
slice results into one 96-bit result per cycle for the sorter.

The design is built in ASAP7. Its ports, word formats, packet and ordering
rules, result fields and reset behaviour are given in the interface
specification, *Sorell-CMM interface*, and are not repeated here.

Main figures
------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - value
   * - core clock ``clk``
     - 1.0625 GHz (941 ps) in ``func`` at SS, 0.63 V, 100 C
   * - clock uncertainty
     - 28 ps setup, 8 ps hold
   * - scan shift
     - 100 MHz (10 ns) in ``shift``
   * - throughput
     - one candidate per cycle for the chip, with no backpressure
   * - latency limit
     - 14 cycles from the PHY pins to the result ports
   * - map input
     - eight 64-bit channels, 8 x 64 bit x 1.0625 GHz = 544 Gb/s
   * - size (estimate)
     - about 22,000 cells per slice and 14,000 at the top, about 190,000 in
       all, and 17 SRAMs per slice, 136 in all
   * - idle power
     - standard-cell power at most 15% of full load
   * - threshold voltage mix
     - SLVT on at most 35% of cells
   * - static IR drop
     - at most 2.5% per rail, ``VDD_PHY`` included

Map geometry
------------

A slice map is 64 eta rows by 32 local phi columns, 2,048 towers of 16 bits.
The towers are packed as 2x2 blocks, one block to a 64-bit word, so the map
has 32 eta blocks by 16 phi blocks, 512 words. The block at block coordinates
(eb, pb) is stored in bank {eb[0], pb[0]} at address {eb[4:1], pb[3:1]}.

.. list-table::
   :header-rows: 1

   * - bank
     - eta block parity eb[0]
     - phi block parity pb[0]
     - words
   * - 0
     - even
     - even
     - 128
   * - 1
     - even
     - odd
     - 128
   * - 2
     - odd
     - even
     - 128
   * - 3
     - odd
     - odd
     - 128

Each bank holds 128 words of 64 bits, which is one ``fakeram7_128x64``.

Three consecutive tower rows always fall in two consecutive eta blocks, one
even and one odd, and the same is true of three consecutive columns. A 3x3
window therefore covers a 2x2 group of blocks with one block of each parity
combination, which is one word from each bank.

A 2x2 window that starts on an even row lies in one eta block, and one that
starts on an odd row spans two blocks of different parity. The same holds for
columns, so a 2x2 window needs at most one word from each bank.
Each bank address comes from the window's block coordinates, and the four
reads of a crossing go out in the same cycle.

Near the map edge the window may reach a block outside the map. Its address is
then a don't-care and may wrap, because towers off the map are masked to zero
after the read. A window is flagged off the map only for towers of the window
itself, so an aligned 2x2 window on eta 62 and 63 is on the map
(*Design review*, R10).

Copies and sets
~~~~~~~~~~~~~~~

Both crossings of a candidate are read in the same cycle, and the macros are
single port. Each bank therefore has two copies. Copy A serves crossing 1 and
copy B crossing 2. A second buffer set takes the next event's map while the
current one is read, and events alternate between the two sets
(*Sorell-CMM interface*, Map buffers and event order).

* 4 banks x 2 copies x 2 sets = 16 ``fakeram7_128x64`` per slice.
* A map word is written into both copies of its bank in the set being filled,
  so a write uses two macros.
* A candidate reads the four banks of both copies in one set, eight macros.

Path table
~~~~~~~~~~

One ``fakeram_256x128`` per slice holds the path table. Its 8-bit index is
{charge, pT bin[2:0], eta[5:2]}, so an entry serves four eta rows of one pT bin
and charge. An entry holds the two 52-bit crossing records and the entry-valid
bit, 105 of its 128 bits. Beside the table the slice keeps a 256-bit
written-entry map that reset clears, so that a candidate whose entry was never
written is flagged ``path_miss`` and does not use SRAM contents left from
before the reset. Lookups and writes share the one port. A write takes the
slot of its packet's last data word, so the two never meet.

Slice
-----

The slice is hardened once and placed eight times, with registers at all its
ports (*Sorell-CMM interface*, Slice ports).

.. list-table::
   :header-rows: 1
   :widths: 24 14 62

   * - unit
     - module
     - function
   * - candidate intake and path lookup
     - ``cmm_intake``
     - boundary registers of the slice bus, packet staging, path-table writes
       and lookup, written-entry map
   * - crossing address generation
     - ``cmm_xaddr``
     - crossing tower coordinates of both crossings, bank addresses, window
       offsets, off-map flags
   * - map buffers and write control
     - ``cmm_mapbuf``
     - boundary registers of the map port, frame header and word count, set
       states and event ids, SRAM enables, set select on the read data,
       ``dropped`` and ``short`` counters
   * - window select and sums
     - ``cmm_window``
     - window towers out of four words per crossing, masking of towers off
       the map, EM and hadronic sums
   * - veto and quality decision
     - ``cmm_decide``
     - thresholds, minimum-ionizing windows, veto and quality, result register
       at the slice pins

The SRAMs and the clock gates sit behind wrappers: ``cmm_map_ram`` (16 per
slice), ``cmm_path_ram`` (one per slice) and ``cmm_clock_gate``.

The window edge is the parameter ``WINDOW`` of ``cmm_slice``. It is 3 as
built, and 2 is the accepted fallback if the 3x3 select and sums do not close
timing. Its default is taken from the macro ``CMM_WINDOW`` when that is
defined, so that a second testbench can build the design at ``WINDOW`` = 2
without a parameter override. Both values keep the banks, the macros and the
pipeline depth.

Top level
---------

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - unit
     - module
     - function
   * - receive PHY
     - ``cmm_rx_phy``
     - black box at ``u_phy``, nine receive channels, lane controls and lock
       status
   * - PHY interface
     - ``cmm_phy_if``
     - captures the nine channels at the PHY pins, drives the PHY controls
   * - distributor
     - ``cmm_distrib``
     - map words and lane-off flags to their slice through four station
       registers, candidates
       to their sector and packet beats to the masked slices on one
       broadcast bus with a valid per slice
   * - configuration-packet decoder
     - ``cmm_cfg``
     - channel-8 word kinds and packets, PHY control registers, top counters,
       status results
   * - result merger
     - ``cmm_merge``
     - AND-OR merge of the slice results and the status result, merge
       register, result port register
   * - reset tree
     - ``cmm_reset``
     - port register and two fan-out stages

Channels 0 to 7 of the PHY carry the maps of slices 0 to 7, and channel 8
carries candidates, configuration packets and status requests. The PHY lanes
land on the PHY's bumps and are not ports of ``sorell_cmm``.

Pipeline and latency
--------------------

Latency is counted from the edge at which the PHY launches a word on its pins
(edge 0 below) to the edge that registers the word's result at the result
ports. The limit is 14 cycles and the pipeline uses 13, which leaves one cycle
in reserve.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 28 22

   * - edge
     - level
     - candidate path
     - map path
     - configuration
   * - 1
     - top
     - ``cmm_phy_if`` captures channel 8
     - ``cmm_phy_if`` captures channels 0 to 7
     -
   * - 2
     - top
     - ``cmm_distrib`` decodes kind and sector, drives the slice bus
     - station 1
     - ``cmm_cfg`` decodes the packet word
   * - 3
     - slice
     - ``cmm_intake`` registers the bus at the slice pins
     - station 2
     - PHY control register
   * - 4
     - slice
     - path table read, address straight from the intake register
     - station 3
     - path-table write and written bit
   * - 5
     - slice
     - path entry registered
     - station 4, drives the slice pins
     -
   * - 6
     - slice
     - ``cmm_xaddr`` registers coordinates, bank addresses and offsets
     - slice map input register
     -
   * - 7
     - slice
     - map read in the selected set (eight macros), set state sampled
     - set state and SRAM update (two macros)
     -
   * - 8
     - slice
     - set select, eight 64-bit words registered
     -
     -
   * - 9
     - slice
     - window select and first adder level
     -
     -
   * - 10
     - slice
     - EM and hadronic sums per crossing
     -
     -
   * - 11
     - slice
     - ``cmm_decide`` result registered at the slice pins
     -
     - threshold write
   * - 12
     - top
     - ``cmm_merge`` merge register
     -
     -
   * - 13
     - top
     - result port register
     -
     -

A slice-bus word, candidate or packet beat, keeps its slot all the way down
the pipeline. The boundary input registers of edge 3 are outside the slice's
root clock gate (see Clocking), so the gate only has to be open for edge 4.

The map path has four station registers for every slice. The far column needs
all four to cross the spine, and the nearer columns are given the same number,
so all slices update their sets and SRAMs at edge 7. That is the edge at
which a candidate launched in the same cycle reads the map, so launch order at
the PHY pins holds in all four columns.

A disabled map lane loses words, and the next frame's header may be among
them, so a frame that is filling when its lane goes off must end short. The
PHY interface delays ``ctl_lane_en`` by one edge to the launch edge at which
the PHY applies it, and captures its inverse for each map lane beside the
channel valid. The flag travels down the same four stations to the slice's
``map_lane_off`` pin, where it ends a filling frame at the edge at which a map
word of that launch edge would have arrived. ``ctl_lane_en[8]`` is held at 1,
because channel 8 carries the writes that enable the lanes again.

The 3x3 select and the sums sit right behind four parallel SRAM reads per
crossing. The set select at edge 8 is therefore placed in the macro channel
next to the read data, and the select and the adder tree are split over edges
9 and 10.

Configuration writes are placed so that each candidate uses the configuration
in force at its place in the channel-8 stream. A path-table write commits at
edge 4 in the slot of its last data word, before the lookup of the next
candidate. A threshold write travels down the pipeline in its own slot and
commits at edge 11, the edge of the decision, so a candidate launched ahead of
the packet still decides with the old thresholds.

The slices have the same latency and channel 8 carries one word a cycle, so
at most one slice presents a valid result in any cycle. The merger is an
AND-OR of the eight slice buses and the status result, and a status request
takes the result slot of its channel-8 word.

Clocking
--------

There is one clock, ``clk``, and one tree built from the ``clk`` port at the
east end of the spine.

* At the top a balanced trunk runs along the spine from its center, with a tap
  at each slice column. Each tap feeds the clock pins of the north and south
  slice of that column and the top registers nearby.
* Each slice clock pin feeds a free-running branch, delayed by its own
  buffers to the mean of the gated registers, and one root clock gate. The
  rest of the slice tree hangs below the root gate.
* The free-running branch clocks the boundary input valid flops, the slice
  reset register, the root gate and the two boundary data gates.
* The boundary data registers of the map port and of the slice bus sit behind
  separate gates, enabled by the valid at the pin.
* The root gate enable is the OR of the registered input valids, the valids
  of the pipeline stages and the reset state (reset asserted, or still inside
  the slice's reset stages after release).
* The top gates its channel and station registers with their valids, and only
  the valid flops run free.
* The PHY clock pin and the ``cmm_phy_if`` registers hang from one leaf
  branch with at most 10 ps of local skew.
* The result port registers stay on the balanced group, beside the ports.

All clock gates are ``cmm_clock_gate`` instances, including any that
synthesis would infer, and their test enable is ``scan_en``, so that all
registers shift in ``shift`` (*Design review*, R4).

Balance
~~~~~~~

The top tree is balanced to the mean arrival at the slice flops, which lie
below the root gate and the slice tree. The top registers, the PHY-interface
registers and the PHY clock pin get that latency too. The skew target across
both levels is 30 ps at SS, measured on the flat layout by the project's skew
script.

Distribution
~~~~~~~~~~~~

The floorplan fixes the distribution. The clock port is on the east edge at
the spine, the slice clock pins face the spine in four columns 134.8 um
apart, and the top's registers fill the spine between them and the PHY
interface strip west of the first column. The map words of a slice reach
it from the stations of its own column, but the slice bus and the status
outputs meet the distributor and the decoder at the west end, and the
results meet the merger at the east end, so about half of the boundary bits
cross columns. A path within one column shares its clock down to that
column's tap, and a path across columns down to the branch or centre
buffer, so the trunk is kept short in stages and the taps as close to the
slices as the spine allows.

* A trunk runs from ``clk`` along the spine centre line: a line of BUFx16f
  repeaters at most 80 um apart to the middle of the four columns, a branch
  buffer for each pair of columns and a tap at each column. Every tap is the
  same number of stages and the same wire length from the port. The trunk
  nets have a non-default rule of double width and double spacing. They are
  not shielded, since the tools offer no shield routing.
* Each tap drives the clock pins of the north and the south slice of its
  column by stubs of equal length (20.5 um), and one delay line for the top.
* The top's sinks belong to the column nearest to them, and in the first
  column also to a band (north, spine or south), because the PHY interface
  strip runs the full height of the die. Each such region has a line of
  BUFx4 delay buffers from its tap. The line's end drives the region's gated
  tree, whose sinks are the clock pins of its gates, and a shorter line to
  the region's free-running tree.
* Every gate stands at the centre of its registers and drives them through
  one level of leaf buffers, one for each 30 um bin of registers, so every
  gated register is the same number of stages below the tap. A bin of fewer
  than eight registers joins its nearest neighbour. A leaf drives at most 20
  registers over at most 30 um: a larger or longer bin is cut along its
  longer side into parts of equal count.
* The tree builder makes the gated and free-running trees of each region
  from their sinks alone (``-clk_nets``), so the trunk, the lines and the
  leaves stay as drawn.
* The lines, and then the sizes of the gates and the leaf buffers, bring
  every group of registers to the mean slice register clock. No size is
  taken that puts the slew over 60 ps at a register clock pin or over 80 ps
  at a leaf buffer's input (SS, scaled global routes), and a cell over
  either is made larger at the end. A gate that is still early at the
  smallest size that its slew allows gets one trim cell in front of its
  clock pin, and a gate that is still late at its largest size moves one
  level up its region's tree. There are no per-gate delay chains.
* The PHY clock pin has its own line from the first column's tap, long enough
  to meet the mean of the PHY interface registers.
* Repair at routing leaves every clock net alone.

The balance is judged at the tree stage on global routes, with the clock wire
resistance and capacitance scaled by 0.77 and 0.68, the factors that bring
the slice's global-route clock arrivals to its extracted ones.

The offset between the slice's insertion and the top's local levels is made
once, in the region lines at the taps. The slice tree was also shortened
from 417 to 396 ps, which takes about one delay buffer off every line. The
target takes the slice's insertion as flat timing of both levels gives it
(379 ps), where a tap drives the slice pin, and not as the slice alone
gives it behind its port driver (396 ps).

Budget
~~~~~~

The skew target of 30 ps holds if every register clock lies within 15 ps of
the mean slice register clock. We share that out as follows (SS, late
derate).

.. list-table::
   :header-rows: 1

   * - stage
     - spread allowed
     - how it is held
   * - port to tap
     - 2 ps over the four taps
     - equal stages and wire
   * - tap to slice pin
     - 2 ps over the eight pins
     - equal stubs
   * - slice, pin to register
     - 12 ps (6 ps either side of the slice mean)
     - slice branch balance
   * - slice mean to the target
     - 4 ps
     - slice insertion in the top's setup
   * - tap to top register
     - 26 ps (13 ps either side of the target)
     - lines, sizes and trims

A slice register then lies within 1 + 1 + 6 + 2 = 10 ps of the target and a
top register within 1 + 13 = 14 ps, so any two registers are within 28 ps.
The PHY clock pin counts as a top register.

The budget covers skew at SS with the late derate. A timing path between the
levels also carries the on-chip variation of the clock paths that its two
ends do not share, 5% late on the launch side and 5% early on the capture
side. Within one column each side runs about 400 ps below the tap, which
costs about 40 ps; across columns the trunk below the common buffer adds
about 10 ps for every 100 ps. The port budgets (Timing budgets) do not set
this aside. Sign-off and flat timing time every path with propagated clocks
and the derates, and they are the check. The same holds at FF, where the
top's RVT lines and the slice's LVT tree do not scale alike, so the balance
made at SS is not exact there and hold is checked at FF by the same runs.

The slice tree uses LVT buffers. Its insertion is 396 ps at SS with the late
derate, against 500 ps with RVT buffers, which shortens the part of every
cross-level path that the two levels do not share. Its own branches are
balanced after the tree builder on calibrated global routes.

Slice gates
~~~~~~~~~~~

The root gate takes its enable only from registers inside the slice, so the
early clock at the gate costs nothing at the slice pins (*Design review*,
R2). Frame and packet state is kept out of the enable. Those registers change
only when a word arrives, and that word opens the gate, so a short frame or a
truncated packet cannot hold an idle slice open (*Design review*, R5). The
one exception is a frame cut by its lane, for which the registered lane-off
flag opens the gate for one edge while the frame is filling.

The boundary data gates take their enable straight from the valid pins. A pin
valid arrives 612 ps after the mean clock (see Timing budgets), so such a gate
has 941 - 28 - 612 = 301 ps for its setup and for the time by which its clock
pin runs ahead of the flops it drives. Each boundary data gate drives one bus
of 65 or 66 flops, which keeps that advance to one or two buffer levels. The
root gate, whose clock pin runs ahead of the whole slice tree, could not meet
that figure, which is why it is fed from inside.

The slice reset register is on the free-running branch and the root gate
enable holds the reset state, so a slice whose gate is closed when reset
arrives is still reset (*Design review*, R1).

PHY leaf branch
~~~~~~~~~~~~~~~

The PHY's timing arcs are referenced to its clock pin, and its 120 ps of
internal insertion is already inside them. The insertion is recorded on the
clock pin and is not used as a tree offset. The hold windows are small, so the
clock pin must arrive within 10 ps of the mean of the capture and launch
registers:

* Data from the PHY is held 50 ps. After 8 ps of hold uncertainty and 10 ps of
  local skew, 32 ps are left for the hold time of the capture flop and the
  on-chip variation of the clock paths.
* The control inputs need 25 ps of hold. With 8 ps of uncertainty and 10 ps
  of skew, the ``cmm_phy_if`` launch must provide 43 ps of clock-to-output and
  wire delay.

Since release 1.1 the pin has a line of its own from the end of the first
column's spine line, and the registers hang on the three band lines of that
column, so the two share the clock only down to the tap. The on-chip
variation of the unshared paths is larger than the figures above allow for
(*Design review*, C2). Sign-off times it at every corner, and what is short
is fixed with delay cells in the PHY strip.

Result port registers
~~~~~~~~~~~~~~~~~~~~~

The sorter is clocked from the same chip tree as this block and is balanced
to the same latency, so the output delay of 420 ps counts from the mean clock
arrival at our registers, as the sign-off measures it. The insertion delay
then cancels, and the result ports have 941 - 28 - 420 = 493 ps for the
clock-to-output of the port register, the output buffer and the wire to the
east edge, plus whatever the port register's own clock runs behind the mean.
The port registers therefore stay on the balanced group and stand beside the
ports, with the merge register next to them.

We considered an early tap beside the ``clk`` port for the port registers.
Against a mean-referenced budget it gains no setup slack, and it breaks the
output hold check: with a minimum output delay of 0 ps, data launched from an
early tap leaves before the mean clock arrival. It would also place port
registers far from the mean, which the port-skew rule forbids. The output
slack on ``result_*`` is known once the top tree is built.

Reset
-----

``rst_n`` is synchronous and active low. It is registered by a port register
beside the ``rst_n`` port and fanned out through two register stages along
the spine to a leaf register in every unit. In a slice the leaf is the slice
reset register on the free-running branch. All paths from the port to a leaf
have the same depth, so all units enter and leave reset on the same edge. The
edges, the words that are dropped, the minimum reset length and the state
that reset clears are given in *Sorell-CMM interface*, Reset.

SRAM contents survive reset. The set states and the written-entry map are
cleared, which makes the old contents unreachable.

Scan
----

Scan is full scan with SDFH flops. These have only a QN output, so the chains
invert from flop to flop, and the scan shift simulation expects that. The scan
flops are swapped in after synthesis and stitched by location after
placement. The scan ports stand in the RTL with their outputs tied low until
then.

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - ports
   * - ``cmm_slice``
     - 3
     - ``scan_in[2:0]``, ``scan_out[2:0]``
   * - ``sorell_cmm``
     - 27
     - ``scan_in[26:0]``, ``scan_out[26:0]``, chains 3s to 3s+2 through
       slice s, chains 24 to 26 through the top registers

* A chain holds at most about 1,200 flops, and the chains of a level are
  balanced within 10%. Three chains then cap a level at about 3,600 scan
  flops. At the top the map stations alone hold 4 x 8 x 66 = 2,112 flops and
  the PHY interface 9 x 66 = 594, so the top is close to its cap and its count
  is checked after synthesis.
* A lockup latch sits where a chain leaves a slice, because the slice flops
  and the next element of the chain are clocked from different branches.
* In ``func`` ``scan_en`` is held at 0. In ``shift`` it is held at 1 or timed
  as an input of the 10 ns clock.

Floorplan
---------

Slice outline
~~~~~~~~~~~~~

The slice outline has an aspect ratio of 1:1.2, the 1.2 measured away from the
spine, at 54% utilization (cells, taps and macros over the core). The macros
take 16 x 16.72 x 21.6 + 16.72 x 84.0 = 7,183 um2. With the planned 22,000
cells at about 3,100 um2 after scan and repair, the core is
(3,100 + 7,183) / 0.54 = 19,040 um2, which is about 126 x 151 um.

That count leaves out the hold buffers on the SRAM inputs, the scan hold
buffers, the taps and the clock-tree buffers. The SRAMs need 50 ps of hold at
every corner on 16 x 73 + 138 = 1,306 inputs per slice, and the other items
add to it. Together they come to about 300 to 700 um2, which brings the core
to about 130 x 156 um. The outline is set from the cell area measured at
placement, and this is the size we plan the top for.

::

   north, away from the spine
   +-------------------------------------------------------------+
   | A0 x4  | ch A | A1 x4 |  | path  | B1 x4 | ch B | B0 x4      |
   | MY     |      | R0    |  | table | MY    |      | R0         |
   |        |      |       |  | R0    |       |      |            |
   +-------------------------------------------------------------+
   | intake, address generation, write control, sums, decision   |
   +---- inputs ------------------ ports ---------- results -----+
   south, spine side

* Copy-A macros (crossing 1, four banks in two sets) stand in two columns of
  four on the west side with their pins facing a 14 um channel, and copy-B
  macros mirror them on the east side. The read capture registers and set
  select of each crossing stand in its channel.
* The path table stands between the two groups, north of the intake, with
  its pins facing a narrow channel on its west side.
* The macro band needs 4 x 21.6 = 86.4 um of height and 5 x 16.72 = 83.6 um of
  macro width. With the two 14 um channels and the narrow one it takes about
  120 um of the slice width.
* The south band holds the rest of the logic, next to the ports.
* All ports are on the south edge of the master, on M5. There are 267 of them
  (clock and reset 2, map port 66, slice bus 67, result 97, status 28,
  scan 7).
* Along that edge the input pins sit toward the west end and the result pins
  toward the east end, which shortens the top wires to them.
* North-row instances are placed R0 and south-row instances MX, so the ports
  always face the spine.
* The slice routes up to M6. The SRAMs block M1 to M4, so signals pass over
  them on M5 and M6.

Top die
~~~~~~~

::

   +-----+--------------------------------------------------------+
   |     | slice4 R0 | slice5 R0 | slice6 R0 | slice7 R0 |        |
   | PHY +--------------------------------------------------------+
   | 60  | PHY if | distributor, decoder | stations | merge | ports ->
   | x   +--------------------------------------------------------+
   | 180 | slice0 MX | slice1 MX | slice2 MX | slice3 MX |        |
   +-----+--------------------------------------------------------+

* The PHY stands on the west die edge, centered on the spine, with a 10 um
  halo free of cells. It blocks M1 to M7 over itself except its pin shapes,
  and the top's M5 to M7 straps stop 2 um east of it, so that every pin can
  leave the edge on its own layer before it meets a strap. Its data pins are
  on its east edge, with the map channels of the south slices on its south half, the
  north slices' on its north half, and channel 8 at the spine.
* The PHY-interface registers stand in a strip between the halo and the first
  slice column.
* The slices stand in two rows of four, with plain channels of at most 12 um
  between them and no cells in the channels.
* The spine runs east between the rows and is about 40 um tall. The
  distributor and the decoder sit at its west end, the stations at each
  column, and the merger with the result port registers at its east end.
* ``clk``, ``rst_n`` and the result ports are on the east edge at the spine,
  and the scan ports on the east edge.
* The top routes up to M7. M8 and M9 carry power only.

The die height is two slice heights and the spine, 2 x 156 + 40 = 352 um,
which makes about 360 um with the core margins. Across, the PHY and its halo
take 70 um and the four slice columns with three 12 um channels take
4 x 130 + 3 x 12 = 556 um. The PHY-interface strip, the east end and the
margins bring the die to about 670 um, so the die is about 670 x 360 um,
0.24 mm2.

The slice columns stand 134.8 um apart, so the distributor at the west end
of the spine reaches the fourth column, and the first column reaches the
merger at the east end, over about 3 x 134.8 = 404 um of spine. That is within the
480 um that the top-side slice budget allows for.

The busiest spine section lies between the third and fourth columns:

.. list-table::
   :header-rows: 1

   * - signals
     - bits
   * - map words to the two slices of the fourth column, 2 x 66
     - 132
   * - slice bus, 64 data, 2 kind and 8 valids
     - 74
   * - result buses of the six slices west of it, 6 x 97
     - 582
   * - status result from the decoder to the merger
     - 97
   * - status outputs of the fourth column's slices to the decoder, 2 x 28
     - 56
   * - scan of the six slices west of it, ``scan_en`` and reset
     - 38
   * - total
     - 979

The buses alone make about 790 bits. Over the 40 um of spine, M2, M4 and M6
offer about 1,040, 830 and 625 horizontal tracks, 2,495 in all. The section
takes about 39% of them, or 67% of M4 and M6 alone, and M2 takes the rest
beside the local wiring of the spine cells.

Repeaters
---------

Spine nets run up to 480 um, and the kit estimates wires at 32 ohm and
0.17 fF per um. Placement buffers every net at 100 um at most. A BUFx4 at SS
(about 1.6 kohm of drive and 3.6 ps of output transition per fF) then sees
17 fF of wire and gives about 86 ps of transition at its output and about
110 ps at the far end. That is under half of the 240 ps that repair at
routing aims for, with its 25% margin below the 320 ps limit, so weaker
drivers fit too. At 150 um the far end reaches about 190 ps, and at 200 um
about 300 ps.

The slice views carry the kit's 320 ps limit on their input pins, so repair
sees a slice input like any cell input.

Timing budgets
--------------

Every port budget counts from the mean clock arrival at the registers, as
sign-off measures it. For the result ports this holds because the sorter is
balanced to the same latency (see Result port registers).

.. list-table::
   :header-rows: 1
   :widths: 40 16 44

   * - path
     - budget
     - derivation
   * - top register to a slice input pin, slice output pin to a top register
     - 612 ps
     - 65% of 941 ps, for the launch and up to 480 um of spine with repeaters
   * - inside the slice, at each port
     - 329 ps
     - 35% of 941 ps, setup uncertainty included
   * - ``rst_n`` port to the port register
     - 443 ps
     - 941 - 28 - 470 ps input delay
   * - result port registers to ``result_*``
     - 493 ps
     - 941 - 28 - 420 ps output delay, from the mean register clock
   * - PHY data to ``cmm_phy_if``
     - 663 ps
     - 941 - 28 - 240 ps valid delay - 10 ps local skew
   * - ``cmm_phy_if`` to the PHY controls
     - 823 ps
     - 941 - 28 - 80 ps setup - 10 ps local skew

The slice constraints put 612 ps of input and output delay on the slice
ports. The top is timed with the slices' Liberty views, and flat timing across
both levels, with extracted parasitics and the PHY model in place, is run by
the project's flat-timing script.

The SRAMs come with typical-only Liberty views. Their instances get a 10%
derate, and each figure that rests on them (access time, setup and hold at
their pins, power) is an estimate until the macros have views at all corners.

Power
-----

.. list-table::
   :header-rows: 1

   * - consumer
     - supply
     - full load (estimate)
   * - map SRAMs
     - ``VDD``
     - 128 x 3 mW = 384 mW
   * - path tables
     - ``VDD``
     - 8 x 6 mW = 48 mW
   * - slice standard cells
     - ``VDD``
     - 8 x about 20 mW = 160 mW
   * - top standard cells
     - ``VDD``
     - about 20 mW
   * - receive PHY
     - ``VDD_PHY``
     - 150 mW

The SRAM figures are the assumed full-load values, so the drop figures below
are estimates. ``VDD`` carries 612 mW, which is 0.87 A at the typical 0.7 V
and 2.5 W/mm2 over the 0.24 mm2 die. A slice draws 16 x 3 + 6 + 20 = 74 mW
over 130 x 156 um, 3.6 W/mm2, and its macro band 54 mW over about
86.4 x 120 um, about 5 W/mm2. The PHY draws 150 mW over 60 x 180 um, which is
13.9 W/mm2.

Drop budget
~~~~~~~~~~~

The static drop limit is 2.5% per rail, and the drops of the two levels add.
We give the slice 0.7% (4.9 mV at 0.7 V) and the top 1.8% (12.6 mV). The top
takes the larger share because it carries the whole die's current from the
bumps, while a slice only spreads its current from its M6 pins over a few
microns. Each level's drop is measured by ``signoff`` and the project's IR
script adds the two for each rail.

Grids
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - level
     - layers
     - use
   * - slice
     - M1, M2
     - rails along the cell rows
   * - slice
     - M5
     - straps, crossing the SRAMs' M4 supply pins
   * - slice
     - M6
     - straps, which are the slice's supply pins
   * - top
     - M1, M2, M5, M6
     - the slice pattern, in the spine and the PHY strip
   * - top
     - M7
     - straps over the whole core, landing on the slice M6 pins
   * - top
     - M8, M9
     - ``VDD`` and ``VSS`` mesh over the core outside the PHY and its halo,
       fed from the bumps
   * - top
     - M9 over the PHY
     - ``VDD_PHY`` and ``VSS`` straps, landing on the PHY's M8 supply stripes

The ``VDD`` and ``VSS`` bumps form an array of 44.928 um columns, a third of
the slice column pitch, and 40 um rows, alternating between the two nets, and
they are the ``power.sources`` of the top run. That gives 50 ``VDD`` bumps
over the core (see Mesh derivation). ``VDD_PHY`` has its own bumps and straps
over the PHY.

Top mesh
~~~~~~~~

M8 and M9 are sized for the macro band, which draws about 5 W/mm2, a current
density J of 7.1 uA/um2 at 0.7 V.

* With bumps on a 40 um pitch alternating ``VDD`` and ``VSS``, each ``VDD``
  bump feeds 2 x 40 x 40 = 3,200 um2, about 23 mA in the macro band.
* We take that area as a disc of radius b = 32 um, fed over a bump pad of
  radius r0 = 8 um. The drop across a sheet of resistance R is then
  ``J * R * (b^2/2 * ln(b/r0) - (b^2 - r0^2)/4)``, which is 3.3 mV for each
  ohm per square.
* We give the M8 and M9 mesh 8.4 mV of the top's 12.6 mV, and leave the rest
  to the M7 straps, the vias and the lower grid of the spine. The mesh may
  then have at most 2.5 ohm per square in each direction.
* M8 and M9 have about 0.4 ohm per square in the sign-off extraction, so each
  rail needs 16% of the width of each layer.
* This first estimate asked for 1.6 um straps on a 10 um pitch for each rail
  on M8 and M9, about three times the metal of the stock ASAP7 straps
  (0.288 um on a 5.4 um pitch on M6, 5.3%). The sign-off loads each slice
  along its centre line rather than over its area, so the adopted mesh is
  denser and registered to the slices (see Mesh derivation).

The M7 straps bring the current from the M8 straps down to the slice pins. An
M7 strap collects the current of its pitch between two M8 straps of its rail,
P = 10 um apart. With a share d of the layer's width, the drop at its
midpoint is ``J * R * P^2 / (8 * d)``. With 0.544 um straps on a 10 um pitch
per rail (d = 5.4%) that is about 0.7 mV.

The bump pad size is assumed, and the drop depends on it through ln(b/r0).
The top run therefore enters each bump as several source points spread over
its pad.

Slice grid
~~~~~~~~~~

The slice keeps the stock ASAP7 pattern, with 0.12 um M5 straps and 0.288 um
M6 straps, both on a 5.4 um pitch. An M6 strap between M7 straps 10 um apart
drops about 0.6 mV by the same formula. The M1 and M2 rails between M5 straps
add about 0.2 mV in the standard-cell band, which draws about 3.2 uA/um2.
Most of the 4.9 mV then remains for the vias into the SRAMs' supply pins and
for local peaks.

PHY supply
~~~~~~~~~~

The PHY draws 13.9 W/mm2, 2.8 times the macro band, and about 0.21 A if
``VDD_PHY`` is at 0.7 V. To keep the product of current density and area per
bump at the macro band's value, a ``VDD_PHY`` bump may feed at most
3,200 / 2.8 = 1,150 um2. The PHY's 10,800 um2 then needs about ten
``VDD_PHY`` bumps and as many ``VSS`` bumps, which is an alternating pattern
on about a 24 um pitch (2 x 24 x 24 = 1,152 um2). The core pitch of 40 um
would leave room for only three or four.

Mesh derivation
~~~~~~~~~~~~~~~

The estimate above treats the slice load as spread over its area. The
sign-off's static analysis does not. It sees each slice as one instance and
enters its current at the middle of each of its 27 M6 supply pins, so a slice
at full load (110 mW, 157 mA at 0.7 V) puts 5.8 mA into each pin on its
vertical centre line. The top grid must carry 157 mA out of that 149 um line
to the bumps, and we size it for that case.

We rebuild the grid on the floorplan database and solve it with the
sign-off's layer resistances (0.401 ohm per square on M7 to M9, 8.2 ohm per V6
and V7 cut, 6.3 ohm per V8 cut), 110 mW per slice, 150 mW on the PHY and the
top's 17 mW spread over its rows. With the earlier grid this gives 18.4 mV on
``VDD``, as the sign-off of the routed top did. Setting layers to zero
resistance, a group at a time, shows where that drop is spent:

* 11.7 mV spreading from the feed points through M9, V8 and M8
* 1.7 mV in the V7 cuts and 0.6 mV in the V6 cuts
* 4.4 mV more below M8, which by hand is mostly the M6 pin itself, because
  the nearest ``VDD`` M7 straps stood 0.9 um and 1.8 um from the injection
  point (0.8 ohm of 0.288 um M6 in parallel)

The grid is therefore laid out around the slice centre lines:

* Over the slices M7 has 0.544 um straps (the widest in the kit's M7 width
  table) with 0.256 um gaps, a 1.6 um pitch for each ``VDD`` and ``VSS`` pair.
  The offset is derived from the slice width, so a ``VDD`` and a ``VSS`` strap
  stand 0.4 um either side of the centre line. The last routed top has almost
  no M7 signal wiring over the slices, so this costs no routing.
* The slice columns repeat every 134.784 um. The core bump columns divide this
  by three, 44.928 um, so one column stands on every slice's centre line.
  Rows stay at 40 um and ``VDD`` and ``VSS`` alternate along both. The core
  array then has 50 bumps of each net, 25.6 mA per ``VDD`` bump.
* M9 repeats seven times per bump column, 2 um straps on a 6.418 um pitch
  (1.209 um gaps). The kit's LEF sets no maximum width on M9, but its DRC
  deck caps M9 at 2 um as it does M8, so neither layer can take more than a
  third of its area per net.
* Every pad is centred between a ``VDD`` and a ``VSS`` M9 strap. A 20 um pad
  then lies over three straps of its own net, and the feed points run every
  2 um along the whole overlap. A 16 um pad covers two.
* M8 has 2 um straps, its maximum width, 1 um apart (the deck's spacing for
  wires of 1 um and more) on a 6 um pitch.
* The PHY's M9 straps use the core M9 pitch and tracks, so the ``VSS``
  bridges across its halo stay in line.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - grid
     - worst ``VDD`` drop
   * - earlier grid (M8 and M9 2 um on 6.4 um, 40 um bump array, 16 um pads)
     - 18.4 mV (2.63%)
   * - M7 either side of the centre line, bump columns on the centre lines,
       feed points every 2 um
     - 12.4 mV
   * - M9 on the bump columns, 20 um pads
     - 10.4 mV
   * - M8 on a 6 um pitch
     - 9.8 mV
   * - M7 on a 1.6 um pitch over the slices
     - 8.7 mV (1.24%)

With the final grid the solved drops are as follows. Added to the slice's
own 0.42% and 0.41%, ``VDD`` and ``VSS`` come to 1.66% and 1.62% of the
2.5% limit.

.. list-table::
   :header-rows: 1

   * - rail
     - worst drop
     - where
   * - ``VDD``
     - 8.7 mV (1.24%)
     - slices, 7.3 to 8.7 mV
   * - ``VSS``
     - 8.5 mV (1.21%)
     - slices, 6.8 to 8.5 mV, and 1.3 mV at the PHY
   * - ``VDD_PHY``
     - 4.4 mV (0.63%)
     - PHY

The drop differs between slices because the bump checkerboard puts ``VDD``
bumps on some centre lines at other rows than on others. These figures come
from the floorplan database with the sign-off's method and are estimates. The
sign-off of the routed top gives the real figure. Bump pad size and pitch are
assumptions until the package is defined.

Idle power
----------

Idle means that the clock runs and no map word or candidate arrives. The
target is standard-cell power at most 15% of full load, because the trigger
crates are budgeted for long idle stretches between fills. SRAM power is not
part of it.

In an idle slice the root gate is closed and only the free-running branch
still toggles: the boundary valid flops, the slice reset register and the
clock pins of the root gate and of the two boundary data gates. At the top
the channel and station registers are gated by their valids, so only the
trunk, the valid flops and the PHY leaf branch keep running. Idle power is
then the leakage of all standard cells, the trunk and these few flops. Full
load adds eight slice trees, the pipeline registers and the datapath
switching.

The ratio cannot be derived before layout. Leakage is the term that can break
it, because it counts in both states, which is one reason to keep SLVT low.
The figure is measured on the workload run of the testbench, full load over
its loaded window and idle over its idle window. The idle window follows a
short frame and a truncated packet, so that a gate held open by stale state
would show.

Threshold voltage
-----------------

* Flops and clock buffers are RVT.
* Logic starts in RVT, and LVT and SLVT are used only where timing repair
  needs them.
* SLVT is kept to at most 35% of cells, counted on the routed design by the
  project's SLVT script.

Status
------

The RTL is frozen at the RTL of commit 105322d, which the first complete pass
through layout and sign-off used unchanged. That pass called for no RTL
change. Its structure findings at the slice (the lockup latches, the unread
kind bits of the slice bus word, the result kind bit and bit 0 of set 0's
event id) are all intended and are listed with their reasons in the sign-off
configuration. From the freeze on, an RTL change needs a reason from a
report, a review finding or a failing test, and CI runs coverage on every
change. The closure passes that followed (slice c3d65cc, top 7078092, the
top of 66ca131, then the top of 5b4b609) changed scripts only: tie cells, the
clock trees, the top mesh, repeaters, the finish stage, whose timing ECO on
the routed top closed its setup, hold and clock slew, and the slice views,
whose input checks now carry the on-chip variation derates, which closed
flat timing across both levels. Release 1.1 changed the clock distribution of
both levels and the slice views (tables over the clock slew, early output
arcs), again in scripts only. Release 1.2 changed the RTL once, at 775afe6,
for two faults that failing bench runs showed: channel 8's lane enable is
held on, and a frame that is filling when its map lane goes off ends short
(the slice input ``map_lane_off``). It also gave the PHY views an early and
a late arc at every corner and blocked M4 to M7 over the whole PHY but its
pins.

The slice outline at freeze is the one that 54% utilization gave at
placement:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 124.416 x 149.040 um (1:1.198)
   * - core
     - 122.256 x 146.880 um
   * - utilization at placement
     - 54.7%, with room kept for tree, hold and port buffers
   * - utilization when routed
     - 55.2% (cells, taps and macros over the core)

The sizes, budgets and power figures in this document are derived from the
planned cell counts and the macro data. The measured figures are kept in the
runs table and the README.
