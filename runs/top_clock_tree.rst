Top clock tree on the routed slice's views
==========================================

We built the top's tree on the views of the routed slice (scratch builds of
the placed top, ``flow/sorell_cmm/clock.tcl`` and ``flow/cts.tcl``). The
register tree hangs below ``clkbuf_registers`` at the middle of the spine,
and the slices get their own trunk, balanced so that the slice pins plus the
slice's own 462 ps (the slice sign-off figure ``clock_arrival_clk_func_SS``)
meet the mean top register clock::

   clock balance: 0 delay buffers, slice registers 969.4 ps, top registers 972.9 ps

Three problems showed up at this stage.

Setup repair on the test enable
-------------------------------

The first tree's setup repair started at -2,104 ps and gave up at -205 ps on
the SE pins of the clock gates::

   0* | ... | -2104.396 | ... | channel_data\[319\]$_DFF_P_/SE
   final | ... | -205.529 | ... | u_phy_if.g_channel\[8\].u_gate.u_icg/SE

During repair the flow releases ``scan_en`` from its case analysis so that
the shift paths get hold repair. It also gave the port a maximum input delay
at the mean register clock. The top's clock gates sit some 500 ps ahead of
that mean, so every SE pin looked 500 ps late. No such path exists in either
mode (``scan_en`` is held at 0 in ``func``, and ``shift`` runs at 10 ns). The
flow now gives the released port only its minimum delay. The real worst path,
the reset leaf into the control gate's enable (-68.7 ps), was then repaired
in four moves.

Gated groups
------------

The builder balances the clock gates' pins, not the registers below them.
Grouped by the gate above them, the top registers came out like this at SS
(placement parasitics):

.. list-table::
   :header-rows: 1

   * - tree
     - gate pins (ps)
     - group means (ps)
     - all top registers (ps)
   * - builder alone
     - 561 to 961
     - 856 to 1,083
     - 417 to 1,084 (report_clock_skew, rise)
   * - builder with ``-balance_levels``
     - as above
     - 858 to 1,083
     - not taken further
   * - gate balance
     - moved to taps
     - 946 to 1,026
     - see below

``-balance_levels`` changed nothing here. The clock script now measures each
gated group after the build, moves its gate to a tap of the register tree
that arrives early enough (nearest first, each missing picosecond weighed
against half a micron of wire), and puts delay buffers in front of the gate
until the group is near the free-running registers' mean.

With a 10 ps tolerance it did not converge. One BUFx4 in front of a gate
moves its group by some 45 ps, so about thirty groups swapped a buffer in and
out on every pass, and late groups were moved between taps back and forth.
With a 15 ps tolerance, a 25 ps step and a late group moved at most once,
five groups still swap at the end, within -23 and +24 ps::

   gate balance: pass 0, target 968.8 ps, worst group +43.0 ps, 21 groups changed
   gate balance: pass 7, target 968.8 ps, worst group -22.7 ps, 5 groups changed

.. list-table::
   :header-rows: 1

   * - balance
     - group means (ps, SS)
   * - none
     - 856 to 1,083
   * - 10 ps tolerance, 20 ps step
     - 946 to 1,026
   * - 15 ps tolerance, 25 ps step, one move
     - 957 to 1,016, all but two within 957 to 993

The free-running registers themselves spread from 936 to 1,019 ps.

PHY leaf
--------

The gate balance delays the PHY interface registers, which sit behind the
channel gates, while the PHY clock pin stays on the free tree. On the first
balanced tree the pin arrived 85 ps (FF) ahead of the registers that capture
its 594 data bits, and each bit took three hold buffers::

   464.4  464.4   clock network delay (propagated)
     0.0  464.4 ^ u_phy/clk (cmm_rx_phy)
    13.3  525.2 v hold7675/Y (BUFx2_ASAP7_75t_R)

The clock script now puts delay buffers in front of the PHY pin until it is
within the tolerance of those registers' mean::

   phy leaf: 0 delay buffers, -56.1 ps from the PHY interface registers
   phy leaf: 2 delay buffers, +12.4 ps from the PHY interface registers

Hold repair
-----------

With a 25 ps hold margin and the builder's tree, hold repair stopped at its
buffer limit::

   [INFO RSZ-0032] Inserted 3556 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

Most of these paths are the map stations' shift chains, where neighbouring
stations sat on gated groups up to 100 ps apart. The gate balance is the fix
for this, and the hold figures of the balanced tree are in the top routing
record.

Not checked here
----------------

* The tree was judged with placement parasitics at SS only.
* The 30 ps skew target across levels is not met by the top alone (80 ps of
  group means, 83 ps inside the free-running group).
