Result port slack on the built tree
===================================

The second reading of the plan asked whether balanced result port registers
use up the 420 ps output budget. The budget counts from the mean clock
arrival at the block's registers, so the insertion cancels (specification,
Result port registers). With the top tree built, we measured the result
ports flat across both levels, on the final netlists with the sign-off
parasitics (slice c3d65cc, top 7078092), with a scratch session on the
project's flat loader.

.. list-table::
   :header-rows: 1

   * - corner, check
     - worst port
     - slack
     - clock at its register
     - reference (mean register clock)
   * - SS, setup
     - ``result_data[68]``
     - +109.9 ps
     - 1,074.6 ps
     - 1,034.9 ps
   * - FF, hold
     - ``result_data[61]``
     - +75.8 ps
     - 503.9 ps
     - 543.1 ps

The SS path spends 171.4 ps in the register's clock-to-output, 96.9 ps in an
inverter and 99.4 ps in the port buffer, and its register runs 39.7 ps behind
the mean. All 97 result ports meet both checks.
