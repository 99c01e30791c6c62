# DESIGN
# The slices and the PHY are macros at this level, so only the top's own
# modules are read.
set design sorell_cmm
set rtl_files {
  rtl/cmm_clock_gate.v
  rtl/cmm_reset.v
  rtl/cmm_phy_if.v
  rtl/cmm_distrib.v
  rtl/cmm_cfg.v
  rtl/cmm_merge.v
  rtl/sorell_cmm.v
}
set rtl_defines {}
set test_enable_ports {scan_en}

# MACROS
# SLICE_VIEWS may point at trial views while no slice abstract exists yet.
set slice_views [expr {[info exists ::env(SLICE_VIEWS)] ? $::env(SLICE_VIEWS) : "build/cmm_slice/views"}]
set macros {cmm_slice cmm_rx_phy}
set macro_lefs [list $slice_views/cmm_slice.lef views/cmm_rx_phy.lef]
set corner_macro_libs [dict create \
  slow [list $slice_views/cmm_slice_slow.lib views/cmm_rx_phy_ss.lib] \
  typical [list $slice_views/cmm_slice_typical.lib views/cmm_rx_phy_tt.lib] \
  fast [list $slice_views/cmm_slice_fast.lib views/cmm_rx_phy_ff.lib]]
set macro_libs [dict get $corner_macro_libs slow]

# CONSTRAINTS
set sdc_files {func constraints/sorell_cmm_func.sdc shift constraints/sorell_cmm_shift.sdc}
set main_mode func

# THREADS
# A stage repeats exactly only at the thread count it was built with, so
# the count is part of the level's setup and not the caller's choice.
set threads 8

# SYNTHESIS
set synth(vts) {RVT}
set synth(macro_libs) {views/cmm_rx_phy_ss.lib}
set synth(port_files) {rtl/cmm_slice.v}
set synth(period) 941

# FLOORPLAN
# The die follows the views (see floorplan.tcl). The common stage still sizes
# a first outline from the area, which only its report uses.
set floorplan(utilisation) 0.75
set floorplan(aspect) 0.53
set floorplan(core_margin) 1.08
set floorplan(width_grid) 0.432
set floorplan(height_grid) 2.16
set floorplan(hold_macros) {}            ;# no SRAM at this level
set floorplan(sram_hold_buffers) 0
set floorplan(scan_hold_share) 0.33
set floorplan(flops_per_tree_buffer) 16
set floorplan(tree_buffer) BUFx12
set floorplan(macro_halo) 0.0             ;# rows are cut around the macros by floorplan.tcl
set floorplan(column_grid) 0.432          ;# slice pins on M5 tracks, origins on sites
set floorplan(spine) 40.5
set floorplan(phy_halo) 10.0
set floorplan(phy_strip) 24.0
set floorplan(channel) 10.0
set floorplan(channel_limit) 12.0
set floorplan(east_room) 16.0
set floorplan(row_min_width) 2.16
set floorplan(pin_slot) 0.26
set floorplan(slice_row_inset) 1         ;# spine rows kept off each slice edge

# POWER GRID
set pdn(rail_width) 0.018
set pdn(m5_width) 0.12
set pdn(m5_pitch) 2.7
set pdn(m6_width) 0.288
set pdn(m6_pitch) 5.4
set pdn(m7_width) 0.544
set pdn(m7_spacing) 0.256
set pdn(m7_pitch) 5.4
set pdn(m7_slice_pitch) 1.6
set pdn(m7_offset) 1.0
set pdn(m8_width) 2.0
set pdn(m8_spacing) 1.0
set pdn(m8_pitch) 6.0
set pdn(m8_offset) 2.0
set pdn(m9_width) 2.0                    ;# the deck's maximum, which the LEF does not state
set pdn(m9_min_spacing) 1.0
set pdn(m9_per_column) 7
set pdn(phy_halo) {0 10 2 10}               ;# um, west south east north: M5 to M7 straps stop 2 um east of the PHY pins
set pdn(v6_cut_pitch) 0.078
set pdn(v8_cut_pitch) 0.114
set pdn(bump_pitch) 40.0
set pdn(bump_columns_per_slice) 3
set pdn(bump_edge) 4.0
set pdn(bump_pad) 20.0
set pdn(feed_step) 2.0
set pdn(phy_bump_pitch) 20.0
set pdn(phy_bump_pad) 12.0
set pdn(bump_file) flow/sorell_cmm/bumps.toml

# PLACEMENT
# The top's own registers form chains 24 to 26; chains 0 to 23 run inside
# the slices. About 3,300 top registers give three chains of about 1,100.
set place(corners) {slow}
set place(density) 0.5
set place(scan_chains) 3
set place(scan_first_chain) 24
set place(scan_column) 8.64
set place(lockup) DLLx1
set place(wns_target) -47
set place(max_wire_length) 100           ;# um, planned repeater spacing of the spine nets (doc/plan.rst)

# CLOCK TREE
set cts(corners) {slow fast}
set cts(hold_margin) 25                  ;# ps, 35 took over 3,000 hold endpoints and ran out of buffers
set cts(slice_latency) 379               ;# ps, mean slice register clock behind its pin at SS with the late derate, flat with the top's tap driving the pin
set cts(wire_rc_scale) {0.77 0.68}       ;# extracted over estimated clock wire resistance and capacitance (slice)
set cts(trunk_buffer) BUFx16f
set cts(repeater_distance) 80.0           ;# um
set cts(band_half) 25                     ;# um, half height of the spine band of the west column
set cts(region_delay) 1                   ;# delay buffers each region line starts with
set cts(free_delay) 2
set cts(delay_buffer) BUFx4
set cts(delay_step) 33                    ;# ps, a BUFx4 in a line at SS
set cts(line_rounds) 4
set cts(region_quantile) 0.8              ;# share of a region's gated groups that its line brings up to the target
set cts(buffers) {BUFx4 BUFx8 BUFx12}
set cts(leaf_diameter) 30                 ;# um
set cts(leaf_span) 30                     ;# um, bin of a gated leaf
set cts(leaf_min) 8                       ;# registers in a leaf of its own
set cts(leaf_max) 20                      ;# registers at most on one leaf
set cts(leaf_fanout) {8 BUFx2 16 BUFx3 24 BUFx4 40 BUFx5 64 BUFx6f}
set cts(leaf_sizes) {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx16f BUFx24}
set cts(leaf_buffer) BUFx8               ;# clock slew repair in the finish stage
set cts(gate_span) 60                     ;# um, leaves of a gate that needs a stronger cell
set cts(gate_cell) ICGx3
set cts(gate_sizes) {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
set cts(trim_cells) {BUFx12 BUFx4 BUFx2 HB1xp67 HB2xp67 HB3xp67 HB4xp67}
set cts(gate_tolerance) 10                ;# ps
set cts(leaf_tolerance) 4                 ;# ps
set cts(trim_tolerance) 12                ;# ps
set cts(late_tolerance) 15                ;# ps
set cts(retap_reach) 20                   ;# ps
set cts(size_passes) 4
set cts(balance_rounds) 8
set cts(gate_slew) 80                     ;# ps at SS at the leaf buffers a gate drives
set cts(sink_slew) 60                     ;# ps at SS on scaled global routes, about 45 ps at TT against the 60 ps limit; extraction reads the leaves slower
set cts(slew_step) 12                     ;# ps, room kept for one size step
set cts(phy_tolerance) 8                  ;# ps, within the 10 ps of the PHY leaf branch
set cts(delay_limit) 40

# ROUTING
set route(signal_layers) M2-M7
set route(clock_layers) M4-M7
set route(adjustment) 0.25
set route(end_iterations) 8                ;# the trunk's rect-only markers stay until the finish stage routes it again
set route(setup_margin) 15                ;# ps, as at the slice
set route(slew_margin) 25                 ;# %, extraction read 30 pins over the limit where global routes read none; a trial at 25/20 left 7
set route(cap_margin) 20                  ;# %

# FINISHING
set finish(fill_cells) {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5}
set finish(block_gds) {cmm_slice build/cmm_slice/6_final.gds}
set finish(black_boxes) {cmm_rx_phy}   ;# the PHY has abstract and timing views only
set finish(eco_repair) 1
# The full route after the repair moved the worst setup path by 8.2 ps and a
# repaired hold endpoint by 11.4 ps (from 11.5 and 10.0 ps, commit e4e473e),
# since the repair sees its new nets with placement estimates; the margins
# cover that.
set finish(eco_setup_margin) 15           ;# ps
set finish(eco_hold_margin) 20            ;# ps
set finish(eco_hold_cell) BUFx2           ;# about 11 ps at FF
set finish(eco_clock_slew) 55             ;# ps at TT, 5 ps inside the clock slew limit
set finish(eco_leaf_fanout) 20            ;# registers at most on each part of a split leaf
set finish(eco_leaf_step) 1               ;# sizes above the tree stage's size for a part's fanout
set finish(eco_route_attempts) 3
set finish(eco_route_iterations) 20
set finish(eco_route) full               ;# full or incremental (see eco.tcl)
