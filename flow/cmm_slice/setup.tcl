# DESIGN
set design cmm_slice
set rtl_files {
  rtl/cmm_clock_gate.v rtl/cmm_map_ram.v rtl/cmm_path_ram.v rtl/cmm_intake.v rtl/cmm_xaddr.v
  rtl/cmm_mapbuf.v rtl/cmm_window.v rtl/cmm_decide.v rtl/cmm_slice.v
}
set rtl_defines {}
if {[info exists ::env(CMM_WINDOW)] && $::env(CMM_WINDOW) ne ""} {
  lappend rtl_defines CMM_WINDOW=$::env(CMM_WINDOW)
}

# MACROS
set macros {fakeram7_128x64 fakeram_256x128}
set macro_lefs [lmap name $macros {format %s/%s.lef $lef_dir $name}]
set macro_libs [lmap name $macros {format %s/%s.lib $lib_dir $name}]

# CONSTRAINTS
set sdc_files {func constraints/cmm_slice_func.sdc shift constraints/cmm_slice_shift.sdc}
set main_mode func
set test_enable_ports {scan_en}

# THREADS
# A stage repeats exactly only at the thread count it was built with, so
# the count is part of the level's setup and not the caller's choice.
set threads 4

# SYNTHESIS
set synth(vts) {RVT}
set synth(period) 941

# FLOORPLAN
set floorplan(utilisation) 0.54
set floorplan(aspect) 1.2                  ;# height away from the spine over width
set floorplan(core_margin) 1.08
set floorplan(width_grid) 0.432
set floorplan(height_grid) 2.16
set floorplan(hold_macros) {fakeram7_128x64 fakeram_256x128}
set floorplan(sram_hold_buffers) 4         ;# buffers on each SRAM input
set floorplan(scan_hold_share) 0.33        ;# scan hold buffers per flop
set floorplan(flops_per_tree_buffer) 16
set floorplan(tree_buffer) BUFx12
set floorplan(macro_halo) 1.0
set floorplan(stack_gap) 0.48              ;# between stacked map SRAMs, on the M4 grid
set floorplan(map_channel) 14.0
set floorplan(path_channel) 7.0
set floorplan(channel_density) 0.7
set floorplan(pin_layer) M5
set floorplan(map_copy) {u_copy_([ab])}
set floorplan(map_set) {set_ram\D*(\d)}
set floorplan(map_bank) {bank_ram\D*(\d)}

# POWER GRID
set pdn(rail_width) 0.018
set pdn(m5_width) 0.12
set pdn(m5_pitch) 2.7
set pdn(m5_offset) 0.3
set pdn(m6_width) 0.288
set pdn(m6_pitch) 5.4
set pdn(m6_offset) 0.513

# PLACEMENT
set place(corners) {slow}
set place(density) 0.62
set place(scan_chains) 3
set place(scan_chain_limit) 1200
set place(scan_column) 8.64
set place(lockup) DLLx1
set place(wns_target) -47

# CLOCK TREE
set cts(corners) {slow fast}
set cts(buffers) {BUFx4 BUFx8 BUFx12}
set cts(tree_vt) LVT                     ;# insertion 425 ps against 482 in RVT at SS
set cts(hold_margin) 40                  ;# ps, routed hold came out 22 ps below the estimate
set cts(hold_buffer_percent) 30          ;# of the cells; a balanced tree needs more than the resizer's 20
set cts(sram_lead) 100                   ;# ps the SRAM clock leads the registers at SS
set cts(balance_advance) 25              ;# ps the branch target lies ahead of the builder's mean
set cts(balance_sizes) {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
set cts(balance_tolerance) 1.0           ;# ps
set cts(balance_slew) 60                 ;# ps at SS, at the inputs that a resized buffer drives
set cts(balance_passes) 3
set cts(wire_rc_scale) {0.77 0.68}       ;# extracted over estimated resistance and capacitance of clock wires

# ROUTING
set route(signal_layers) M2-M6
set route(clock_layers) M4-M6
set route(adjustment) 0.25
set route(end_iterations) 20
set route(setup_margin) 50                ;# ps, extraction read the SRAM address paths 40 ps slower than global routes

# FINISHING
set finish(fill_cells) {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5}
set finish(block_gds) {}
set finish(black_boxes) {}
