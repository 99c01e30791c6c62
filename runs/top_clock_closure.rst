Top clock tree closure
======================

The first sign-off of the top read 169.6 ps of clock slew at TT on 80 of its
3,310 register clock pins, against 60 ps, and the skew across both levels
was 175.1 ps against 30 ps. The gate balance of the clock script still
swapped delay buffers on five groups when it stopped.

Clock slew
----------

A scratch session on the routed top with the sign-off parasitics at TT listed
the nets behind the 80 pins (15 nets)::

   169.6 u_distrib.g_map[6].chain_valid[2]/CLK net5420 drv wire5420 (BUFx16f) 7 loads, 138 um
   122.3 u_cfg.g_status[1].valid/CLK  clknet_3_1_1_clkbuf_registers_regs 16 loads, 150 um
    95.5 channel_data[572]/CLK  clknet_3_4__leaf_..g_channel[8].channel_clk 7 loads, 84 um

* Three nets were long-wire buffers that repair at routing had put on clock
  nets. The routing stage now walks the clock network from the clock port
  through buffers, inverters and gates and sets every net of it
  ``dont_touch`` ahead of repair (659 nets on the top, 404 on the slice).
* Free-running registers hung directly on mid-level nets of the register
  tree, whose wires reached 150 um, and some gated leaves spread 84 um along
  the spine. The tree builder clustered no sinks on these small nets
  (``Leaf buffers 0`` for every top net), whatever
  ``-sink_clustering_max_diameter`` was given. The clock script now splits
  every net whose driver and registers span more than 30 um into 30 um bins,
  each with a BUFx8 leaf buffer (27 nets on the final top).

With the split, the placed top reads one register clock pin over 40 ps at TT
on placement estimates (51.2 ps, behind a long-wire buffer that the tree
builder added itself).

Gate balance
------------

A BUFx4 in front of a gate moves its group by 25 to 80 ps, depending on the
wire it adds, while the script assumed 25 ps for every group, so groups
overshot and swapped a buffer in and out on every pass. Each group now keeps
the step that its last change measured, changes only by whole buffers that
bring it closer, and changes at most four times, since a change also moves
the other groups on the same tap net.

.. list-table:: Gate balance at SS, placement estimates
   :header-rows: 1

   * - tree
     - passes
     - group means (ps)
     - hold endpoints, buffers at the tree stage
   * - fixed 25 ps step (09e5f21)
     - 8, five groups still swapping
     - 957 to 1,016
     - 1,290, 2,270
   * - measured steps, previous placement
     - 4, converged
     - 971.7 to 1,003.7
     - 1,604, 2,950
   * - measured steps, separate free-running root, 35 ps hold margin, final
       placement
     - 6, converged
     - 1,024 to 1,090
     - 3,193; ran out of buffers at -71 ps
   * - measured steps, no separate root, 35 ps hold margin
     - 11, converged
     - 1,051 to 1,111
     - 3,066; ran out of buffers at -40 ps
   * - measured steps, no separate root, 25 ps hold margin (final)
     - 11, converged
     - 1,051 to 1,111
     - 1,356, 2,732

The separate free-running root was tried for the slew. Its tree runs along
the whole spine with a larger share of wire than the gated branches, so at FF
the free-running registers came late against their gated neighbours in the
scan chains (``u_distrib.g_map[4].chain_valid[1]/SI``, -52 ps before the
margin), and hold repair ran out of buffers. The leaf split fixes the slew
without it.

Skew across levels
------------------

The plan asks for 30 ps of skew at SS over every register clock pin of both
levels. Three changes were made to approach it:

#. The gated groups of the top were balanced to the free-running registers
   (first pass, 09e5f21): 175.1 ps across both levels, 45.2 ps inside the
   slice alone.
#. The slice tree was rebuilt in LVT buffers, against RVT (trial builds of
   the same slice netlist): the mean slice register clock fell from 500.0 to
   417.1 ps at SS with the late derate, and the spread of the slice registers
   from 46.2 ps (481.4 to 527.6) to 46.5 ps (398.4 to 444.9).
#. The top's gate balance was made to converge, with the wide leaves split
   so that every register hangs on a short leaf.

``make skew`` on the final builds (slice c3d65cc, top 7078092) at SS::

   group        sinks    min ps   mean ps    max ps
   top           3310     959.1    1035.8    1161.0
   u_phy            1    1044.1    1044.1    1044.1
   u_slice0      2228    1065.4    1084.1    1111.9
   u_slice3      2228    1033.0    1051.6    1079.5
   skew across both levels: 201.9 ps over 21135 sinks (limit 30.0 ps)

.. list-table::
   :header-rows: 1

   * - build
     - skew across levels
     - top registers
     - slice registers, all eight
     - mean clock at the top's registers (sign-off, SS)
   * - 09e5f21
     - 175.1 ps
     - 222 ps (sign-off figure)
     - 45.2 ps inside one slice
     - 904.4 ps
   * - slice c3d65cc, top 7078092
     - 201.9 ps
     - 959.1 to 1,161.0 ps
     - 1,033.0 to 1,112.6 ps
     - 974.8 ps
   * - slice c3d65cc, top 66ca131 (finish-stage ECO)
     - 220.0 ps
     - 957.8 to 1,177.8 ps
     - 1,032.1 to 1,111.2 ps
     - 973.4 ps
   * - slice c3d65cc (views of 82288d9), top 5b4b609, rebuilt on the
       derated views
     - 249.9 ps
     - 883.5 to 1,133.4 ps
     - 983.4 to 1,038.9 ps
     - 893.9 ps

The top's finish-stage ECO of 66ca131 put a buffer on the clock of
``u_distrib.g_map[4].chain_valid[1]``, whose clock slew was 67.2 ps at TT,
and that register is now the latest of all, at 1,177.8 ps; the skew grew
from 201.9 to 220.0 ps.

The top rebuilt at 5b4b609 on the slice views with derated checks needed no
clock buffer in its finish stage, and its tree came out about 80 ps shorter,
but wider: 249.9 ps. The latest registers are again the distributor's
``chain_valid`` registers of ``g_map[4]`` (1,133.4 ps); seven top registers
lie past 1,050 ps, and without them the spread would be about 156 ps
(``build/checks/skew/arrivals.tsv`` of that run). No fourth change was tried.

The shorter slice tree did not shorten the chip's insertion. The top's own
registers came out at about 1,070 ps on the new placement, one leaf buffer
deeper than before, and the slice trunk was delayed by five buffers to meet
them, so the slice registers arrive near 1,050 to 1,085 ps. What limits the
figure:

* The top's own registers spread over 202 ps. The gated groups' means spread
  over 89 ps after the balance, whose delay buffers move a group by 25 to
  80 ps, and registers within a group spread further by their leaf depth.
* The slice registers alone spread over 46.5 ps, over the 30 ps target
  before any top skew is added.
* The balance is made at SS; the gated branches and the free-running
  registers scale differently to FF, so a tighter SS balance does not carry
  over to hold.

The skew target is not met after these three changes and stays in the
pending list with this figure.
