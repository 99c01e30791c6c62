# Written by scripts/handoff/manifest.py from build/handoff at commit 1690a97
file,bytes,sha256
README,2679,60ec2b6bcf34cf12c5ef6b9c7189db3d7fbe43d6a1ad2295a4262479683a2d0f
cmm_phy_feed_pkg.sv,267,1f8dcee08e28ff8f86223e325c3d6b1f856f3df6d9fa5aebb68c01b0f1a11282
cmm_rx_phy.lef,99260,a9bae1e39f1ac34b678b02f31174dd9560d0a4578d4b58fcfd3c7d9bd898cfa8
cmm_rx_phy.v,347,301fc5770aaf1430d22b6b7add71fdd9f586a33b35bcd67944688f4011053606
cmm_rx_phy_ff.lib,5948,881fe6b74467e1208a41f2bce7aac039dde4a23e42dad4330c933330c1f9b71a
cmm_rx_phy_model.sv,771,e50e6073b7080afc1a84a5167203c7093f9cc8be265b2e4e71d498f2d6045458
cmm_rx_phy_ss.lib,5956,24e7140b3c1c6167a42e3d3ff05f6671ba5af1fde83039796db4f321eadac8ca
cmm_rx_phy_tt.lib,5952,41191f6931f3c23c2d095ddc88f54c420e7fc8e22e6760edc18b3761db546468
cmm_slice.gds,30039956,df9de6a2671ff44f51949cfdca740643dbfbe8654f1f1f9119f1a6af235bbe2b
cmm_slice.lef,43298,0076c8de916dd4809e11a14672e881f1641a9befe7e771311e47911d2cd33ba8
cmm_slice.v,2391760,d7d7d95d6f3ca1309e329915f82456eed5274e598adb66bdb949d60ce3f9b5d6
cmm_slice_ff.lib,873792,9c854f26a0bef6f608e56e0e82959449663551f24eef81833042ddbceecfd173
cmm_slice_ff.spef,30255026,0f539e63847e30c6420a046e3c88d9d6804fec1c5f8f31bbf2c32d9b652c609d
cmm_slice_func_ff.sdc,75431,7b51f0fc269b636659ce6f93563536f9556210445a5e74a749dd0aebad9e5176
cmm_slice_func_ss.sdc,75833,37723e0a7030f1baf0b404cba600100e3dd766ade4e5cdab594e47363b823efe
cmm_slice_func_tt.sdc,75166,0696407c6863b6fbe05a95680274a7f885147dfae89a2d4c5f0643ed49c31cc0
cmm_slice_pg.v,5895157,f332a405c86e48d6e5d8d279173d67a6f559385257cf4d6363e3583cb5bdd873
cmm_slice_shift_ff.sdc,75693,9bb3332e31fe49ffbd42ed347b42fdae2cc35d9852f9525636676aa70341b9c6
cmm_slice_shift_ss.sdc,75959,9805263fe6fb6f2f99eb05721dba941b7000288fe1e76e0f567fb2a772f0ea64
cmm_slice_shift_tt.sdc,75427,f6fcc4d56abda4a62d0209a16cf9af1c049ad79d88c79869968725b498cee0e8
cmm_slice_ss.lib,881526,78d601daa91dc6bf1aec5d8b06c3cf9de60f91ecc53b168cfd0802eecd4d58ce
cmm_slice_ss.spef,30255026,0f539e63847e30c6420a046e3c88d9d6804fec1c5f8f31bbf2c32d9b652c609d
cmm_slice_tt.lib,877829,7e0886683213e399dccfcb00f8a1a5a4c187708d9180e7d310997fb74ee68033
cmm_slice_tt.spef,30255026,0f539e63847e30c6420a046e3c88d9d6804fec1c5f8f31bbf2c32d9b652c609d
sorell_cmm.gds,81948680,5a5303d0905fff8972f2f864ebe8666cbc7fa8c4e5737ea73e9f3325f62c53f1
sorell_cmm.lef,53645,ad1e7a164dd7f174276590a808f3a1d01441b7b6ffeccb3aa5862814a75f3e6e
sorell_cmm.v,1857137,d1c7ecda4e7edac42a11fc8ffdf1e42bf6ed7bac456a6ba212e20d91baa6e877
sorell_cmm_ff.lib,623115,617d794b9950744c03bd59cf93a1af667a3befa60f1af301b7134da0be0835be
sorell_cmm_ff.spef,30178372,270f680b7a5aa5184cbfad4169e02d8be06c476b63552a7365ea8b3449ea8041
sorell_cmm_func_ff.sdc,42370,8e7110aa91f65b3769288d9a3d6f4e44a86bd5774ba00bd4f343419aeb1e464e
sorell_cmm_func_ss.sdc,42522,2f8492dede87f6460a8a8cc61923dcde1072309a2c84433eed8ad074deabf8bd
sorell_cmm_func_tt.sdc,42370,e71a65f38a8ed7bf78a5f9f54a020cf2c3ee6829db9d32d345df6caaeeee042a
sorell_cmm_pg.v,12806335,214f3cb2f92d0ec4b81f1c21a4c5cd523d4a4362cd0b9c3fddbcff46b12ffa6b
sorell_cmm_shift_ff.sdc,40547,56a1ac6f8cb47bd51259aa6e14d3e663cb8ba1ff3041248050ea74cc3ef4511c
sorell_cmm_shift_ss.sdc,40547,8c83d14b7981482f905cecce0d5a8c86aa92b822a164a1bc3e389737adbec65b
sorell_cmm_shift_tt.sdc,40394,2e5a738ecb055d5302498a418eee535d3f2cbfb6fb9d9d3fe1549a280bffb936
sorell_cmm_ss.lib,636595,dfd05b7c2843a66a1eadbe112d95003b63b1f32452c923e197da9d58a95edfc0
sorell_cmm_ss.spef,30178372,270f680b7a5aa5184cbfad4169e02d8be06c476b63552a7365ea8b3449ea8041
sorell_cmm_tt.lib,625583,4843463d1225cf4aebe52ccdf61c66370af7439f98f4f0eb1adef11cd694ec09
sorell_cmm_tt.spef,30178372,270f680b7a5aa5184cbfad4169e02d8be06c476b63552a7365ea8b3449ea8041
