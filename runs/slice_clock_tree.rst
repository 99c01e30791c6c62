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
