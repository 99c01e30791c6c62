Slew on the spine nets
======================

The first sign-off of the top read 30 pins over the 320 ps slew limit at SS
after extraction (worst ``_5549_/A``, 435 ps), three at TT and two at FF.
Flat timing across both levels found a 0.84 ns input slew into ``u_slice7``
from a ``cand_data`` register, which cost that path 4.8 ps of setup.

Cause
-----

* The spine nets run up to 480 um. Placement buffered them only where repair
  saw a slew or load limit on placement estimates, and routing repair saw no
  violation on global routes where extraction later found 30.
* The slice's Liberty views carried no slew limit, so no repair at the top
  ever saw the slice input pins as limited, and a slice input could be driven
  with any slew.
* Repair at routing put long-wire buffers on clock nets, which the clock
  record covers.

Fix
---

* Placement buffers every net at 100 um at most (``place(max_wire_length)``,
  derived in the specification, Repeaters). The resizer warns that its own
  delay optimum is 151 um; we keep 100 um for the slew margin, and the placed
  top still met setup by 50.2 ps.
* Routing repair runs with 25% slew and 20% load margins
  (``route(slew_margin)``, ``route(cap_margin)``).
* The slice views carry the kit's 320 ps limit on their pins
  (``default_max_transition``), written by the views stage.

.. code-block:: text

   3_1_global: [INFO RSZ-0037] Found 924 long wires.
               [INFO RSZ-0038] Inserted 1356 buffers in 924 nets.
   5_route:    [INFO RSZ-0034] Found 112 slew violations.
               [INFO RSZ-0038] Inserted 226 buffers in 102 nets.

Result
------

.. list-table::
   :header-rows: 1

   * - build
     - slew, load and fanout at every corner (sign-off ``electrical``)
   * - 09e5f21
     - 30 pins over at SS, worst 435 ps
   * - 5b5ed2e and 7078092
     - every item passes at SS, TT and FF
