Constant slice outputs
======================

The first sign-off of the top found eight LVS shorts, one in each slice::

   lvs: 8 shorts: res_data[95] and stat_set0[0] of each cmm_slice meet on one net

Cause
-----

``res_data[95]`` and ``stat_set0[0]`` are constant 0 by design. Synthesis
holds every constant bit of a level with one tie cell (``hilomap
-singleton``), and the scan stitching later renamed that net but left both
outputs on it. The slice netlist then drove two ports from one net::

   assign res_data[95] = \scan_out[0]_tie ;
   assign stat_set0[0] = \scan_out[0]_tie ;

At the top each of the two ports drives a different net, and inside the
slice layout those two nets meet.

Fix
---

After the scan stitching, the global placement stage gives every output port
that a tie cell drives a tie cell and a net of its own, placed by its pin, and
leaves the first tie cell with the internal loads alone. An output that
shares a net with another output and is not constant now stops the flow.

.. code-block:: text

   scan chains: 741 742 742
   tied outputs: 2 given their own tie cell

Both slice trials and the adopted build show the same two ties. The slice's
own sign-off passed on the rebuilt slice, LVS included (run ``cmm_slice``
of commit c3d65cc, 29 checks).
