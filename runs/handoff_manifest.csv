# Written by scripts/handoff/manifest.py from build/handoff at commit 40b316c
file,bytes,sha256
README,2679,60ec2b6bcf34cf12c5ef6b9c7189db3d7fbe43d6a1ad2295a4262479683a2d0f
cmm_phy_feed_pkg.sv,267,1f8dcee08e28ff8f86223e325c3d6b1f856f3df6d9fa5aebb68c01b0f1a11282
cmm_rx_phy.lef,125125,26ebe66560b6c10811c80879978c074f30f73980c1e7ea114ecbc01c521bb13b
cmm_rx_phy.v,347,301fc5770aaf1430d22b6b7add71fdd9f586a33b35bcd67944688f4011053606
cmm_rx_phy_ff.lib,7692,c93f8b73fe8a2bf587062e25d6d5284e92cf1bf46040c09d97a6638084a224e2
cmm_rx_phy_model.sv,771,e50e6073b7080afc1a84a5167203c7093f9cc8be265b2e4e71d498f2d6045458
cmm_rx_phy_ss.lib,7700,f5b0724264829c10bac94b514eed1d424e96cd5ae490e22c5820133a0dc7365d
cmm_rx_phy_tt.lib,7696,fbe8436d8efe63d4dd23e861b4df58adcc89223918de92114c451f5cab507da7
cmm_slice.gds,29664906,2ec31bb54df1f6189a7f92ef8418c3f9307ed929e30477f242eac769e934be08
cmm_slice.lef,43452,9fa894ce6785d7c3681309e49b4706ade37a1b574e7941b0eaeeeb34076b243e
cmm_slice.v,2357493,16f16fd6e1017bdc5a346a88549f913cb700a87f01b52c4f8ba7ee9f02cfac9b
cmm_slice_ff.lib,875726,cd2da86b8908575bb64eaded9a21ccfd73713538e839262ebde5ff4d13b0bb65
cmm_slice_ff.spef,29891141,0b23898139bf28c6953f6cba4fcc04c6be440f69ef4b422fbc2f50de1606924c
cmm_slice_func_ff.sdc,75747,d1c346b492ee2e33c53ee2d0cf0767093da0a1ceadf61026d00d5b66cd854ca3
cmm_slice_func_ss.sdc,75885,64c4ff8d7e1fb2cfcf314756580ba6262d4152f53dfcfe570421b1f9d7656340
cmm_slice_func_tt.sdc,76013,6182f5909c5d1384c20c7b23b106b5910cd866c7bc7f3c9a8f0d2463bcdc9122
cmm_slice_pg.v,5831964,638287edcf1610bee14ef9ccc2f5985c8ef56f1eaac522372832c79dfc5356a7
cmm_slice_shift_ff.sdc,76010,49cf567015e2deb4521c98d3d9d7186ddef7c0c55b01acbc314aa624c26a907a
cmm_slice_shift_ss.sdc,76010,b39ddc1a56210fda278a13f6db0bda3dfc5cdf703068d85d893a46011b508366
cmm_slice_shift_tt.sdc,76277,8dacee839203c8fc9135ad6e46228c515bb1462c2f9fd44b67a0350c04dd9722
cmm_slice_ss.lib,883850,1dde5563c36fa5ffa0b5243d5bffc0e2928d469299a4839939b768a0aa1cf748
cmm_slice_ss.spef,29891141,0b23898139bf28c6953f6cba4fcc04c6be440f69ef4b422fbc2f50de1606924c
cmm_slice_tt.lib,880233,04c375a7a1407b134aa3bcddb5ce04b6da97746cf35b22aafe0bbe2db5be6c87
cmm_slice_tt.spef,29891141,0b23898139bf28c6953f6cba4fcc04c6be440f69ef4b422fbc2f50de1606924c
sorell_cmm.gds,82625938,563d5799d30369f296acc43de45788f3fa187c44be7a45e5c21bc7edd5995217
sorell_cmm.lef,53645,ad1e7a164dd7f174276590a808f3a1d01441b7b6ffeccb3aa5862814a75f3e6e
sorell_cmm.v,1946649,1cc98ec12e7ddd43b37f96b69d3fe1a29d888ba1b1ade19aa5328e4ca9e02f65
sorell_cmm_ff.lib,623239,8a38c37ff12051c0966b2e9ee887d6ce3c21ec1a41fde061778850ac7bedc2aa
sorell_cmm_ff.spef,31646569,6f5314343edea22cfaf65a3742b8d46d5452a2579d9e16f4d1c6fb239d112c07
sorell_cmm_func_ff.sdc,42246,99c12d3a101714f5a2c9204068711a0b81ffe27ac2b705b212dce36be5d77263
sorell_cmm_func_ss.sdc,42522,78554d157ae822ce2a2b7ced9356daebb2ac66131c7c518329bf0567788e735e
sorell_cmm_func_tt.sdc,42494,c040d34ccd5735533ed29632a3ccef0c2ae04dd828abc9058e1254a78b5a0136
sorell_cmm_pg.v,12959645,8e40ebc8676a9e6942837ef03db929f1faecdf3de9cb29a43120c9d3177aa0fa
sorell_cmm_shift_ff.sdc,40547,692b86f26187cd186692b77860607c8efd1ea07ec4cdac4a7be4ed6a99895af9
sorell_cmm_shift_ss.sdc,40547,f0e04ad420e709cebcccde17c1c981e14d6c7e0702d92668bd74f99d4d79c883
sorell_cmm_shift_tt.sdc,40547,25e2c1f9030fa66ab3c907ee76e93c62709933e501acba84c6bdfa4ac5b32350
sorell_cmm_ss.lib,634542,fb4c64c45cf4bd2cbfd1c87b426857b7a13e1f741ea02534d6de8f8459a49105
sorell_cmm_ss.spef,31646569,6f5314343edea22cfaf65a3742b8d46d5452a2579d9e16f4d1c6fb239d112c07
sorell_cmm_tt.lib,625422,86c8e8db056b24ae20c117a61dbf4c14266bab29aeebd310bb3e4f234c9d42da
sorell_cmm_tt.spef,31646569,6f5314343edea22cfaf65a3742b8d46d5452a2579d9e16f4d1c6fb239d112c07
