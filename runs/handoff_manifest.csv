# Written by scripts/handoff/manifest.py from build/handoff at commit f1ed643
file,bytes,sha256
README,2505,6648cb3f3999d5b2c773a3d2bf15e2d40e0cd46060c1c3f6b642a6535382ab9b
cmm_phy_feed_pkg.sv,267,1f8dcee08e28ff8f86223e325c3d6b1f856f3df6d9fa5aebb68c01b0f1a11282
cmm_rx_phy.lef,99260,a9bae1e39f1ac34b678b02f31174dd9560d0a4578d4b58fcfd3c7d9bd898cfa8
cmm_rx_phy.v,347,301fc5770aaf1430d22b6b7add71fdd9f586a33b35bcd67944688f4011053606
cmm_rx_phy_ff.lib,5948,881fe6b74467e1208a41f2bce7aac039dde4a23e42dad4330c933330c1f9b71a
cmm_rx_phy_model.sv,771,e50e6073b7080afc1a84a5167203c7093f9cc8be265b2e4e71d498f2d6045458
cmm_rx_phy_ss.lib,5956,24e7140b3c1c6167a42e3d3ff05f6671ba5af1fde83039796db4f321eadac8ca
cmm_rx_phy_tt.lib,5952,41191f6931f3c23c2d095ddc88f54c420e7fc8e22e6760edc18b3761db546468
cmm_slice.gds,29808596,8ae68818598a019184ccdbe7c60c5fb7763a04872f628e8bc06bcdc4ff3f31bf
cmm_slice.lef,43298,b8644006ce0a8cfee37c9a9cb1b7b0cab246ac684a176563d63cadf9e19c238d
cmm_slice.v,2383070,9bbeab9c898e8a4751ab68e20a4edc8821d97ad71d0b86204d295d7eca775a80
cmm_slice_ff.lib,218812,abfb85f6bebe4d3375c3d3446b83b19adedebe5dd8dff012cb87a6a1040c270e
cmm_slice_ff.spef,29946406,70e2115b882cde1dcefb02e98f1bc9cc50f47eea297b1c9fbd77bb91346c6bbf
cmm_slice_func.sdc,75823,4d310844b38f434e507ccabe76620bab66493185bf98d526227e0f04bd0af945
cmm_slice_pg.v,5884257,e97cd126484afcceefa1b302fe780e049ff420619aeac0466ddf039527481a9e
cmm_slice_shift.sdc,75949,f13cbefc541a4132469f54bef8d23fcc8bbf2db75a85237b6ae86a9f394bc383
cmm_slice_ss.lib,219287,faa314d465a5314a7d6663432a9929fe5bc6167da4f36a30e90d87a04e7999eb
cmm_slice_ss.spef,29946406,70e2115b882cde1dcefb02e98f1bc9cc50f47eea297b1c9fbd77bb91346c6bbf
cmm_slice_tt.lib,219163,b89751b204c14b63aeee7a9f0ad3a9a28731f7e0cf13dba21fcc8e0e9bf94e5d
cmm_slice_tt.spef,29946406,70e2115b882cde1dcefb02e98f1bc9cc50f47eea297b1c9fbd77bb91346c6bbf
sorell_cmm.gds,83577102,e0bbe6ec1ef7234943900fe14533e1b91759f74cc6f6c94d6ec73c9a3e0f7595
sorell_cmm.lef,53645,ad1e7a164dd7f174276590a808f3a1d01441b7b6ffeccb3aa5862814a75f3e6e
sorell_cmm.v,2055788,94b6228ed657d56431004b2cd6c8d6d8a3d9f47979d23188a6cca5b3a36f124b
sorell_cmm_ff.lib,148129,bf052dbccee3859eb272945ae74398e23dd33fcf692b1ee2c15bdefeb30f8721
sorell_cmm_ff.spef,32759358,ad6d086e479e1eb6a7ec375c31a52f57e6b223080e34a945646182654326b246
sorell_cmm_func.sdc,42512,f16c54ae48c9412b2d27080b8c3a4bcbc630ac65b5db98b22e2a07a1f4e27209
sorell_cmm_pg.v,13147952,dd047af17dea8a9ec161956efeaf29cc2ae80a93e8b7897b3e00d56e2d61b64a
sorell_cmm_shift.sdc,40537,85e1214fe3c512dba249708b27adfb713319b1ea488250d90fced8150af0fd86
sorell_cmm_ss.lib,150254,7b7a579e4f3e55f348dd6dbd7e99fe737a1ec96f15719dd5da605a62cf201b40
sorell_cmm_ss.spef,32759358,ad6d086e479e1eb6a7ec375c31a52f57e6b223080e34a945646182654326b246
sorell_cmm_tt.lib,148814,2131fe69885e55fe36a4fca053067994808e2e8204b4083bda7c583a63e0681f
sorell_cmm_tt.spef,32759358,ad6d086e479e1eb6a7ec375c31a52f57e6b223080e34a945646182654326b246
