# Written by scripts/handoff/manifest.py from build/handoff at commit c512f64
file,bytes,sha256
README,2679,60ec2b6bcf34cf12c5ef6b9c7189db3d7fbe43d6a1ad2295a4262479683a2d0f
cmm_phy_feed_pkg.sv,267,1f8dcee08e28ff8f86223e325c3d6b1f856f3df6d9fa5aebb68c01b0f1a11282
cmm_rx_phy.lef,99260,a9bae1e39f1ac34b678b02f31174dd9560d0a4578d4b58fcfd3c7d9bd898cfa8
cmm_rx_phy.v,347,301fc5770aaf1430d22b6b7add71fdd9f586a33b35bcd67944688f4011053606
cmm_rx_phy_ff.lib,5948,881fe6b74467e1208a41f2bce7aac039dde4a23e42dad4330c933330c1f9b71a
cmm_rx_phy_model.sv,771,e50e6073b7080afc1a84a5167203c7093f9cc8be265b2e4e71d498f2d6045458
cmm_rx_phy_ss.lib,5956,24e7140b3c1c6167a42e3d3ff05f6671ba5af1fde83039796db4f321eadac8ca
cmm_rx_phy_tt.lib,5952,41191f6931f3c23c2d095ddc88f54c420e7fc8e22e6760edc18b3761db546468
cmm_slice.gds,29808596,b374de42d24c366b4954e915062ff82bdce4b6f799e47448f68ac23a3180cddc
cmm_slice.lef,43298,b8644006ce0a8cfee37c9a9cb1b7b0cab246ac684a176563d63cadf9e19c238d
cmm_slice.v,2383070,9bbeab9c898e8a4751ab68e20a4edc8821d97ad71d0b86204d295d7eca775a80
cmm_slice_ff.lib,218804,c6f636afa7176e146e0651cc1fc40bc4234632f8d393af151d21e7a1e2ebbba7
cmm_slice_ff.spef,29946406,88cf2e8e600581a08f84f6d8d0db8a0e8c6a059faaa5efb2d0d995a625c96067
cmm_slice_func_ff.sdc,75431,60d4ccabf3a0b1471591fb098b757286a798b120fb4d968addd627f68bd161b9
cmm_slice_func_ss.sdc,75833,8ff4fb2b6c61e3c82945825677b45fa58cb8fe7c3dd9f1ba17aa25efcbe8d725
cmm_slice_func_tt.sdc,75696,0770b5e6dab5e04c8fcd3dcff82eddea6d19452a2430ddba91a0b17ed0d55dc6
cmm_slice_pg.v,5884257,e97cd126484afcceefa1b302fe780e049ff420619aeac0466ddf039527481a9e
cmm_slice_shift_ff.sdc,75693,67d2a55a496c26a53f8d8bfe1df9f1a47e355476cfd67aaf4b9683f85a94ac9b
cmm_slice_shift_ss.sdc,75959,e4d44d95c4e968221fde4645ef045e68c07d99ee8f2d018414cbab9043138038
cmm_slice_shift_tt.sdc,75959,4a468f147855d392eb1f56c7343edfd451ca227e40579794c5b9f8edf68fda23
cmm_slice_ss.lib,219287,c712a3f35ae408fea796c995bde7fd9f8db34ad3f69449478f9f1b96e0c1574c
cmm_slice_ss.spef,29946406,88cf2e8e600581a08f84f6d8d0db8a0e8c6a059faaa5efb2d0d995a625c96067
cmm_slice_tt.lib,219163,10ddafeccc78f87dc58fa0d1da9793fef64c6aee2ddadb1618ebe1e4462e408f
cmm_slice_tt.spef,29946406,88cf2e8e600581a08f84f6d8d0db8a0e8c6a059faaa5efb2d0d995a625c96067
sorell_cmm.gds,83847768,9bd41ea208dad9cbd0295f03a5df8bedf604920e27c02f729218311f7138929c
sorell_cmm.lef,53645,ad1e7a164dd7f174276590a808f3a1d01441b7b6ffeccb3aa5862814a75f3e6e
sorell_cmm.v,2133156,919b10fff5ff2dd7e4b212095ae4871fb1a6a605fc432807704b614f8894597e
sorell_cmm_ff.lib,148322,d527e39db558e43f9bc04f18d3b1734963bf38ab4075dbebe7dd102c0595063d
sorell_cmm_ff.spef,33055988,3214d6743086298abf1e345be5db779aff68dac773d5ecd5f09736bbf22c4a46
sorell_cmm_func_ff.sdc,42494,e5934fe9a359bc49175cbff0bf0fab2b09cfc28ef6184d6dee87cb370762457c
sorell_cmm_func_ss.sdc,42522,108a5a6bbd292a97088d92c8bbaf13d8a902777c6916361dabb56fdb6015da93
sorell_cmm_func_tt.sdc,42522,9a6aa10487f46b016ad585c2788056f7e0be87043a6f202ae489f0f067ca8ec9
sorell_cmm_pg.v,13281890,4acb3adbb1bfd57d484e2d9f1bf0e95099dfccdc8cde7dc2b0e6043d5d04cc20
sorell_cmm_shift_ff.sdc,40547,42e3cd187cc58c69b41ad8bbf8b7f0bb1fc938e805c0ba4b677e5feec2603de2
sorell_cmm_shift_ss.sdc,40547,c2acc4234c330838266df6afeac358b9243fcb913c518640923ce9eeaaa91f51
sorell_cmm_shift_tt.sdc,40547,461c9333a817b73a38369113dba644149c113b57ca444739931cfb9f9d082591
sorell_cmm_ss.lib,150452,71d8b395e3c5736fd87d98575ad05ac8649b61daa5b6b88f524b0675d0c99683
sorell_cmm_ss.spef,33055988,3214d6743086298abf1e345be5db779aff68dac773d5ecd5f09736bbf22c4a46
sorell_cmm_tt.lib,148937,404a1937acff2a1a42ed2b2a6aa3ca9f049039fc26b54abcc5bb088243d9f71a
sorell_cmm_tt.spef,33055988,3214d6743086298abf1e345be5db779aff68dac773d5ecd5f09736bbf22c4a46
