`verilator_config
tracing_off -file "*tb/cmm_phy_feed_pkg.sv"
tracing_off -file "*model/cmm_ref_pkg.sv"
