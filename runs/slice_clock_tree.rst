Slice clock tree and the SRAM clock pins
========================================

The first tree of the placed slice was built with the SRAM clock pins on the
clock net, as the tree builder expects. It put the 17 SRAMs on a macro tree of
their own and then delayed the register branches to match it::

   [INFO CTS-0037] Total number of delay buffers: 87
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0032] Inserted 2158 hold buffers.

Register clocks arrived between 275 and 801 ps at SS. The flops on the
free-running branch sat behind a chain of 22 BUFx12 delay buffers, so the slice
reset register reached 804 ps while the root clock gate that it enables stayed
at 101 ps. That gating check failed by 160.6 ps, and the spread cost 2,158 hold
buffers.

Cause and fix
-------------

* The SRAM clock pins sit at the north end of each macro, far from the
  registers, and their 25 fF pin load makes the macro tree slow. Balancing to
  it is what pushed every register branch out.
* The clock script now takes the SRAM clock pins off their net, builds the
  register tree, and gives the SRAMs a branch of their own from the gated root
  net: one BUFx12 for each macro column beside the pins in its channel, fed by
  a root buffer at the foot of the macro band.
* An SRAM wants its clock ahead of the registers. Its inputs need 50 ps of hold,
  and its 218 ps clock-to-output leaves plenty of hold at the capture
  registers. The script adds delay buffers in front of the branch root only
  while the branch leads the registers by more than ``cts(sram_lead)``
  (100 ps at SS). Here it needed none.
* A second attempt hung each SRAM on the nearest register leaf instead. The
  leaves lie in the logic band, up to 100 um from the pins, and the SRAMs
  then arrived up to 729 ps, 200 ps after the registers. That cost 2,632 hold
  buffers and was dropped.

.. list-table::
   :header-rows: 1

   * - tree
     - register clock (ps, SS)
     - SRAM clock (ps, SS)
     - setup WNS (ps)
     - hold buffers
   * - SRAMs on the builder's macro tree
     - 275 to 801
     - within the register spread
     - -160.6
     - 2,158
   * - SRAMs on the nearest register leaf
     - 504 to 567
     - up to 729
     - +1.3
     - 2,632
   * - SRAM branch from the gated root
     - 530 to 567
     - 92.5 ahead of the register mean
     - +1.3
     - 1,175

Figures are after the tree step's own setup and hold repair, with parasitics
estimated from placement (clock wires as M5). They rest on the SRAMs' typical
view with its 10% derate, so the SRAM figures are estimates.

Not checked here
----------------

* Skew was read from ``report_clock_latency`` and from the arrival at every
  register clock pin. The project's skew script across both levels has not
  been run on this tree.
* The builder's delay buffers balance the free-running branch against the
  gated branches on estimated parasitics. On the routed slice sign-off put
  the four free-running registers 51 ps after the mean register clock, over
  the limit of 47 ps for port registers, so the clock script now takes the
  two delay buffers nearest the clock port off that branch
  (``cts(free_branch_trim)``). The routing record gives the outcome.

Branch balance after the builder
--------------------------------

On the routed slice of c3d65cc the register clocks spread 46.5 ps at SS
(398.4 to 444.9 ps behind the slice clock pin, late arrival with the SDC
derates, sign-off parasitics). The budget of the 30 ps target across both
levels leaves the slice at most 15 ps of that. Sorted by clock gate, whole
branches stood apart, while the registers of one leaf net were within 0.4 ps
of each other (median, 7.5 ps at worst)::

   branch                         registers   mean - slice mean (ps)
   free-running (clk_regs)                4   -16.9
   u_mapbuf.u_gate_words                513    -8.6   (-18.7 to +13.4)
   u_window.u_gate_s10                  170    -7.1
   u_gate_root (own registers)          494    +4.1   (-4.5 to +26.3)
   u_intake.u_gate_s4                    44   +18.1
   u_intake.u_gate_input                 64   +22.5
   u_mapbuf.u_gate_input                 65   +26.3

Cause
~~~~~

* The builder balances the branches on its own delay estimate. The
  free-running and boundary-gate branches reach their level through chains of
  11 to 15 delay buffers with short wires, the gated branches through long
  wires.
* Every estimate that the flow makes puts long clock wires slower than
  extraction does. On the c3d65cc tree, global-route parasitics read the gated
  branches 45 to 50 ps after their extracted arrival, the boundary branches
  23 ps and the free-running registers 15 ps. A tree that looks balanced to
  the flow comes out with its delay-buffer branches 25 to 30 ps late.
* Inside the root-gated and word branches the builder's subtrees differ by up
  to 32 ps, which it does not see either.

Fix
~~~

The clock script keeps the builder's tree and balances it afterwards on
global routes.

* The wire resistance and capacitance of every layer are scaled by
  ``cts(wire_rc_scale)`` = 0.77 and 0.68 for the clock step. These factors
  were fitted on c3d65cc: with them the global-route arrivals of its 2,228
  register clock pins lie 3.4 ps before the extracted ones on average, with a
  standard deviation of 3.3 ps and the branch means within 6 ps of each other
  (against 14.6 to 49.9 ps unscaled).
* The target is ``cts(balance_advance)`` = 25 ps ahead of the builder's mean.
  Delay buffers come out of any branch that is late by more than half a buffer
  (8 of 36).
* Each tree buffer, from the root down, then takes the size in
  ``cts(balance_sizes)`` (LVT, BUFx2 to BUFx24) that brings the registers
  under its parent closest to the target, with at most 60 ps of slew at SS on
  the pins that it drives. Three passes resized 177, 22 and 4 buffers.
* Resizing a buffer drops the estimated parasitics of its nets, and the timer
  then reads them as ideal wires. A first attempt sized on those readings
  (and, through a name mismatch on bus bits, saw only 38 of the registers)
  and widened the spread to 130 ps. The script now writes the global-route
  parasitics as SPEF and reads them back for the sizing.
* The tree stage's repair sees the clock wires with the same scale. With the
  kit's values its placement estimate put the boundary branches 26 ps ahead of
  the gated ones. Hold repair on the balanced tree still needs 5,438 buffers
  (+4.2% area, the same area as the 3,428 of c3d65cc) and stopped at the
  resizer's default limit of 20% of the cells (RSZ-0060), so the slice sets
  ``cts(hold_buffer_percent)`` to 30.
* The SRAM lead loop connected each new delay buffer to the root net and left
  the earlier ones driving nothing. Its buffers are now chained. This build
  needed none.

The clock step reports on the calibrated global routes::

   balance: builder's tree 414.7 to 451.7 ps, mean 428.7 ps
   balance: 8 delay buffers removed, 392.9 to 434.3 ps, mean 409.1 ps
   balance: pass 2, 4 buffers resized, 401.5 to 407.7 ps, mean 403.9 ps
   balance: re-estimated, 403.4 to 410.5 ps, mean 406.0 ps
   sram branch: 0 delay buffers, 64.9 ps ahead of the registers

We also tried an unscaled balance and a target 40 ps ahead. The unscaled one
kept the builder's error on the delay-buffer branches, and the 40 ps target
spread the registers 12 ps at the tree stage with the word branch as the
floor, so 25 ps was kept.

Result
~~~~~~

The tree was built at commit 97361fc (``make cmm_slice-final``, four
threads). Figures are at SS with the late derate of the SDC, on the sign-off
run's parasitics, against the routed slice of c3d65cc and its sign-off run.

.. list-table::
   :header-rows: 1

   * - figure
     - c3d65cc
     - 97361fc
   * - register clock behind the slice clock pin, mean (ps)
     - 417.1
     - 395.5
   * - register clock, earliest to latest (ps)
     - 398.4 to 444.9
     - 384.3 to 406.8
   * - spread (ps)
     - 46.5
     - 22.5
   * - SRAM clock ahead of the register mean (ps)
     - 80.9
     - 66.4
   * - free-running registers from the mean (ps)
     - -16.9
     - +4.8
   * - boundary data registers from the mean (ps)
     - +22.5 and +26.3
     - +7.5 and +8.1
   * - tree and load buffers, delay buffers, SRAM branch buffers
     - 352 and 201, 34, 6
     - 352 and 201, 28, 6
   * - clock wire (um)
     - 6,764
     - 6,758
   * - hold buffers
     - 5,734
     - 5,857
   * - setup WNS, sign-off (ps)
     - +23.5
     - +9.0 (``func``, SS)
   * - worst hold, sign-off (ps)
     - +4.8 (FF)
     - +17.8 (FF)
   * - clock slew at register clock pins, TT (ps)
     - 41.6
     - 41.5
   * - clock slew at SRAM clock pins, TT (ps)
     - 125.0
     - 130.2

The project's skew script, run on this sign-off without a current top (so it
measures the slice alone and ends ``SKEW FAIL``)::

   group        sinks    min ps   mean ps    max ps
   cmm_slice     2228     384.3     395.5     406.8
   skew inside cmm_slice alone: 22.5 ps over 2228 sinks (limit 30.0 ps)

The slice's sign-off ends ``SIGNOFF PASS`` (28 checks), with its own figures
``clock_skew_ns`` 0.0286 (0.0523 on c3d65cc), ``port_skew_ns`` 0.0208
(0.0344) and ``clock_power_mw`` 1.66 (1.76). Setup lost 14.5 ps on the
input paths into the boundary registers (``map_data[33]`` at worst), which
c3d65cc clocked 22 to 26 ps late.

The arrivals by branch after routing, from the mean (ps)::

   u_gate_root (own registers)     -4.6   (-11.2 to +8.1)
   u_mapbuf.u_gate_s7              -2.4
   u_window.u_gate_s9              -0.5   (-5.6 to +4.8)
   u_mapbuf.u_gate_words           +1.3   (-6.0 to +11.3)
   free-running (clk_regs)         +4.8
   u_intake.u_gate_s4              +5.1
   u_intake.u_gate_input           +7.5
   u_mapbuf.u_gate_input           +8.1

The spread halved and the mean insertion is 21.6 ps shorter, but 22.5 ps is
over the 15 ps that the budget gives the slice. What is left is the error of
the calibrated estimate itself. The leaf nets still hold their registers
within 0.4 ps (median), but their means scatter by 4.5 ps (one standard
deviation) around the target, as the fit on c3d65cc predicted. Eight leaves
of the root gate's own tree (``clkbuf_leaf_30`` to ``_40``) come out 9 to
11 ps early, two leaves of the word branch (``clkbuf_leaf_72`` and ``_73``)
11 ps late, and both boundary branches 8 ps late.

Not checked here
~~~~~~~~~~~~~~~~

* The slice still misses its share of the skew target (22.5 ps against
  15 ps). Closing it needs the leaf sizes trimmed on extracted parasitics
  after routing, or a calibration by layer, neither of which was tried.
* The scale factors rest on one routed slice (c3d65cc). They are not derived
  from the extraction rules.
* Routing repair still reads the unscaled global routes, in which the
  boundary branches look 34 ps ahead of the gated ones. It resized 2,084
  cells, 1,899 of them by threshold swap (1,338 cells on c3d65cc), and
  added 419 hold buffers (75 on c3d65cc). The SLVT share, idle power, flat
  timing and the skew script across both levels were not run on this slice.
* The SRAM branch leads by 66.4 ps, short of ``cts(sram_lead)`` (100 ps). The
  script only adds delay to that branch, so it cannot make up a lead that the
  balance took away. Sign-off timing passed with it.
* The SRAM clock pins see 130 ps of slew at TT (125 ps on c3d65cc). The
  sign-off limit of 60 ps applies to register clock pins, and the SRAM
  branch was not changed here.
* ``flow/cts.tcl`` passes ``cts(hold_buffer_percent)`` to hold repair only
  where a level sets it. The top sets none, but the file is part of the top's
  tree-stage inputs, so the top rebuilds from that stage.
