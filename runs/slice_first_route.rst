First routed slice
==================

The first detailed route of ``cmm_slice`` stalled at 12 violations from the
fourth iteration to the 64th and ended with them after 76 minutes::

   [INFO DRT-0199]   Number of violations = 12.
   [INFO DRT-0267] cpu time = 04:52:26, elapsed time = 01:16:10

All 12 are M4 spacing markers at ``rd_out[0]``, ``rd_out[64]`` and
``rd_out[128]`` of the map SRAMs that stand on another macro. The lowest pin
of a ``fakeram7_128x64`` lies 48 nm above its edge, so a wire to it comes
within spacing of the obstruction of the macro below. The floorplan now keeps
a gap between stacked macros, and the rerouted slice reached 0 violations
after three iterations. Finishing that database then stopped on
``[ERROR DRT-0206] checkConnectivity error``, and the slice was routed again
with setup repair keeping 15 ps of margin. That route had not ended when this
record was written.

Sign-off timing on the first database
-------------------------------------

``signoff run --only timing`` on the first routed database (a scratch
configuration that points ``files.odb`` at it; no GDS) gave::

   fail setup/func/SS: -0.044593 ns, map_active$_SDFF_PN0_/QN to
        u_mapbuf.set_ram[0].bank_ram[0].u_copy_b.u_sram/addr_in[1]; 60 of 5747 endpoints miss
   fail hold/func/SS: -0.044347 ns, u_intake.u_path_ram.u_sram/rd_out[18] to
        s5_entry[18]$_DFF_P_/D; 111 of 5747 endpoints miss
   fail hold/func/FF: -0.001309 ns, s5_info[2]$_DFF_P_/QN to reset_tail$_DFF_P_/SI
   fail hold/shift/SS: -0.09275 ns, scan_en to u_mapbuf.map_in_data[13]$_DFF_P_/SE
   fail slew/func/SS: 4 pins over; worst _14799_/B 0.3251 ns (at most 0.32)
   fail port_buffers: scan_en, scan_out[0], scan_out[1], scan_out[2]

* The setup miss runs from the registered map valid through the write
  address mux into an SRAM on the far side of its channel. Repair had met it
  on global-route parasitics, which read it about 5 ps faster than
  extraction; setup repair now keeps a margin.
* The SS hold misses are at the path-table read data, whose clock leads the
  capture registers on purpose. Hold repair ran at the fast corner only for
  those pins.
* The shift hold misses come from ``scan_en``, which hold repair left free in
  ``func`` only.
* The six SRAM clock nets had instances named like their nets, which left
  their SPEF partly read. The clock script now names them apart.

Every figure that touches an SRAM rests on its typical-only view with the
10% derate, so it is an estimate. Each miss is listed in ``signoff/pending``.
