run,level,file,sha256,recorded
clean-6,pcs_port,6_final.odb,7eb64aad046a7aeb23a6fe0ec2123b947f8a7e96e50a444375b097faa16e6278,computed after the run from its build folder; the same in the run's sign-off report
clean-6,pcs_port,6_final.gds,eeaed327dc0613f4f40c6860b450d39a690dbf7c56ce4f709c31efa12deacf58,computed after the run from its build folder; the same in the run's sign-off report
clean-6,pcs_port,1_2_yosys.v,95c62a0fe3d5d362affee945fd1a387d3a10bc316027e5e9c92ff1aae1a389e8,computed after the run from its build folder; the same in the run's sign-off report
clean-6,pcs_port,pcs_port.lef,d2408ae20ed95fc46d897ddfa0826c145ae7c29a854e8f91da4eaf88bd9f9694,computed after the run from its build folder; the same in the run's sign-off report
clean-6,pcs_port,pcs_port_slow.lib,bbd517eefa6ba55fbb1bea440f4e6dabed95c8de4942405461cf07e8d5e26b37,computed after the run from its build folder; the same in the run's sign-off report
clean-6,pcs_port,pcs_port_typical.lib,49f53def986be752101d86882ad60b94eda492628cd29253271f3ae68ee84f5f,computed after the run from its build folder; the same in the run's sign-off report
clean-6,pcs_port,pcs_port_fast.lib,8a0bbce6c8ccefd9b5a6231b5e22d0e5aecacb4485352d5a09784585630370c0,computed after the run from its build folder; the same in the run's sign-off report
clean-6,pcs_port,6_final.v,1a0614cce3fee29e5c5347edf053d24910ccb3c1243561a7a9334d55e2e14610,computed after the run from its build folder
clean-6,pcs_port,pcs_port_slow_insertion.tcl,9b93a7fc70b8eca9b189f5ef999f3b1393ccc13c7bfec0d35390a9fcd3dfd03e,computed after the run from its build folder
clean-6,pcs_port,pcs_port_typical_insertion.tcl,3b80b747119c500756ceaad2886f3c05524efcc9b58d6466a4f9988345cfd54b,computed after the run from its build folder
clean-6,pcs_port,pcs_port_fast_insertion.tcl,fa4b1d4f113a872c780181dcf646bb53c878c6fb37b08c4b41c830fed5a6050b,computed after the run from its build folder
clean-6,pcs_top,6_final.odb,7a65bb875ea399e7f66a77bce8cadacd6924822305afc1ad50c02a95c58a0b6c,computed after the run from its build folder; the same in the run's sign-off report
clean-6,pcs_top,6_final.gds,e6ed57443c78304b1d561bfd87865e3ee9571244c8dd18ac7c5018c310b1af00,computed after the run from its build folder; the same in the run's sign-off report
clean-6,pcs_top,1_2_yosys.v,64281c9657463e69b9cde8e6cfb5666baba1f3aae1a2c99996ba6c262e005eab,computed after the run from its build folder; the same in the run's sign-off report
clean-6,pcs_top,6_final.v,dd901314b05158aa97e43dd716954a13d0038dd9a2f6d13936c64616aa524b03,computed after the run from its build folder
clean-9,pcs_port,6_final.odb,8914e2766d004ac2f9c84b7dcae546a3e53c6605ef4bb8a5b23a4856babda3e3,make signoff
clean-9,pcs_port,6_final.gds,7a32be05b90cb6732841fc8db0ad398644f7d426771b6cb003369ea34cc3e700,make signoff
clean-9,pcs_port,1_2_yosys.v,446b11c40c8383094940ab164e3ad71831d916fdbd5a25db557820379ad6d889,make signoff
clean-9,pcs_port,pcs_port.lef,d2408ae20ed95fc46d897ddfa0826c145ae7c29a854e8f91da4eaf88bd9f9694,make signoff
clean-9,pcs_port,pcs_port_slow.lib,aa4d1dbedcda90df8bfd71d9b4784eeda52eee47c31797f8dead4a94697be69a,make signoff
clean-9,pcs_port,pcs_port_typical.lib,587f9e26d18c644b1540f4e69afc65312fd58327f992d5da4cd04d83ef3b05d5,make signoff
clean-9,pcs_port,pcs_port_fast.lib,e1fb2e3be7b327467dc4db98ed3e855cec7e96be0c587e0197fa435b0f19a7c9,make signoff
clean-9,pcs_port,6_final.v,c50415dc46aac6d6e13b8cfb5baa0c8e1edc72c31fdc21edfd2a29de3078f9ab,make signoff
clean-9,pcs_port,pcs_port_slow_insertion.tcl,1ae5bd20ff7b9fdab60d2488d1e614ef0e2ab08b83627ffb022d03315804748d,make signoff
clean-9,pcs_port,pcs_port_typical_insertion.tcl,5c3620c9378fbefc2ea47825c41a35a78fbacd36e11b04204e16015fad94e994,make signoff
clean-9,pcs_port,pcs_port_fast_insertion.tcl,d2c8a8be757e845ea633351c81e044d9c94aac456d29be12430d91995ac1363d,make signoff
clean-9,pcs_top,6_final.odb,ef71746a5dbcbcb516a2cbeb545b9b20d399fa8056ec7e0348ca9e1e34fa6096,make signoff
clean-9,pcs_top,6_final.gds,2ac00c0f1a75cd03cbe36b9834aee742710af47e231543cbf47e9c22a4728e4c,make signoff
clean-9,pcs_top,1_2_yosys.v,133ae92d083fa9fa9be68bbcb40462f98a9ffbe8e04b8792bad01795602d8bcd,make signoff
clean-9,pcs_top,6_final.v,677f8fd86db78a6c8e7898cdc5d2e421badcddff1634031e1482f26038998ea8,make signoff
clean-10,pcs_port,6_final.odb,8914e2766d004ac2f9c84b7dcae546a3e53c6605ef4bb8a5b23a4856babda3e3,make signoff
clean-10,pcs_port,6_final.gds,38365e68edb5d1e242bdf059c2b13dd7afb7e98c3eca570427d5ac2976087a6c,make signoff
clean-10,pcs_port,1_2_yosys.v,327c5219486694b82a123e750d238c5d8d37e2dab003302938332df1e6cc3f62,make signoff
clean-10,pcs_port,pcs_port.lef,d2408ae20ed95fc46d897ddfa0826c145ae7c29a854e8f91da4eaf88bd9f9694,make signoff
clean-10,pcs_port,pcs_port_slow.lib,aa4d1dbedcda90df8bfd71d9b4784eeda52eee47c31797f8dead4a94697be69a,make signoff
clean-10,pcs_port,pcs_port_typical.lib,587f9e26d18c644b1540f4e69afc65312fd58327f992d5da4cd04d83ef3b05d5,make signoff
clean-10,pcs_port,pcs_port_fast.lib,e1fb2e3be7b327467dc4db98ed3e855cec7e96be0c587e0197fa435b0f19a7c9,make signoff
clean-10,pcs_port,6_final.v,c50415dc46aac6d6e13b8cfb5baa0c8e1edc72c31fdc21edfd2a29de3078f9ab,make signoff
clean-10,pcs_port,pcs_port_slow_insertion.tcl,1ae5bd20ff7b9fdab60d2488d1e614ef0e2ab08b83627ffb022d03315804748d,make signoff
clean-10,pcs_port,pcs_port_typical_insertion.tcl,5c3620c9378fbefc2ea47825c41a35a78fbacd36e11b04204e16015fad94e994,make signoff
clean-10,pcs_port,pcs_port_fast_insertion.tcl,d2c8a8be757e845ea633351c81e044d9c94aac456d29be12430d91995ac1363d,make signoff
clean-10,pcs_top,6_final.odb,a791cdaf5422bafb8d9d5054192e6641216e339755642b95a1393f03bf17c6b5,make signoff
clean-10,pcs_top,6_final.gds,7e1b65d150386c14fa2524ff84758286883814a12c727697f15b1c04a8b3b8b6,make signoff
clean-10,pcs_top,1_2_yosys.v,2efeb19fa2f79a54eca196ab9ad602f74e4430ddf3e25900ae5f5adbc2dd02aa,make signoff
clean-10,pcs_top,6_final.v,7bee6b5c0c618b0ff0d48a39ee46daa9c1e1e029cca65a559bf333b605d95035,make signoff
clean-12,pcs_port,6_final.odb,8914e2766d004ac2f9c84b7dcae546a3e53c6605ef4bb8a5b23a4856babda3e3,make signoff
clean-12,pcs_port,6_final.gds,9509dff41ca395d21e0808fc3334c6b67842a46e5c7d40d09ff445f533fa226e,make signoff
clean-12,pcs_port,1_2_yosys.v,54a58a3a377a919008e2e518b0aef1878f476116ace9dd3b89af07aacd0655db,make signoff
clean-12,pcs_port,6_final.v,c50415dc46aac6d6e13b8cfb5baa0c8e1edc72c31fdc21edfd2a29de3078f9ab,make signoff
clean-12,pcs_port,pcs_port.lef,d2408ae20ed95fc46d897ddfa0826c145ae7c29a854e8f91da4eaf88bd9f9694,make signoff
clean-12,pcs_port,pcs_port_slow.lib,aa4d1dbedcda90df8bfd71d9b4784eeda52eee47c31797f8dead4a94697be69a,make signoff
clean-12,pcs_port,pcs_port_typical.lib,587f9e26d18c644b1540f4e69afc65312fd58327f992d5da4cd04d83ef3b05d5,make signoff
clean-12,pcs_port,pcs_port_fast.lib,e1fb2e3be7b327467dc4db98ed3e855cec7e96be0c587e0197fa435b0f19a7c9,make signoff
clean-12,pcs_port,pcs_port_slow_insertion.tcl,1ae5bd20ff7b9fdab60d2488d1e614ef0e2ab08b83627ffb022d03315804748d,make signoff
clean-12,pcs_port,pcs_port_typical_insertion.tcl,5c3620c9378fbefc2ea47825c41a35a78fbacd36e11b04204e16015fad94e994,make signoff
clean-12,pcs_port,pcs_port_fast_insertion.tcl,d2c8a8be757e845ea633351c81e044d9c94aac456d29be12430d91995ac1363d,make signoff
clean-12,pcs_top,6_final.odb,a791cdaf5422bafb8d9d5054192e6641216e339755642b95a1393f03bf17c6b5,make signoff
clean-12,pcs_top,6_final.gds,1d994296b868d2478db63d4656037f8c122ef0ae3837d060cd6aff609fa3b958,make signoff
clean-12,pcs_top,1_2_yosys.v,1f25e83c38c32634f3e766a1985b853dc13eba5e3607c6c7bdf1d854435ac3f6,make signoff
clean-12,pcs_top,6_final.v,7bee6b5c0c618b0ff0d48a39ee46daa9c1e1e029cca65a559bf333b605d95035,make signoff
clean-12,pcs_port_eco,6_final.odb,81d42482d2de3e53922fb54c0a50193dee35bbc09d5f6a46dda5d72f6f563101,make signoff
clean-12,pcs_port_eco,6_final.gds,f15649001482f0dd37f1dfd58a925ad45bb4d00ec6ba2355f748fa38a8a4ab4e,make signoff
clean-12,pcs_port_eco,1_2_yosys.v,85066a1186abf28e71e3d593c54ddd69667d2c48e6913580edf84d23f97e39fe,make signoff
clean-12,pcs_port_eco,6_final.v,e59238dd199be48b5171222ee2ed41e6f6465ae28958f03b0ab687becb40ef74,make signoff
clean-12,pcs_port_eco,pcs_port.lef,d2408ae20ed95fc46d897ddfa0826c145ae7c29a854e8f91da4eaf88bd9f9694,make signoff
clean-12,pcs_port_eco,pcs_port_slow.lib,95da04d40fb55f26e413d16e465e936136037f15619e1adbbd06f2b48d9cf051,make signoff
clean-12,pcs_port_eco,pcs_port_typical.lib,c02a96b263e5953762b4ae52fec64eeaadb9f6c922a1be4dde2134672e80d814,make signoff
clean-12,pcs_port_eco,pcs_port_fast.lib,76d121b7a3d3e7ab802851c8bdb6fe88549b0da41e76f962bd9b3a2729425e9b,make signoff
clean-12,pcs_port_eco,pcs_port_slow_insertion.tcl,54300671fd0b5f1d791bf54250ea27142ba0a7cca86b7c8b2773aec99300da66,make signoff
clean-12,pcs_port_eco,pcs_port_typical_insertion.tcl,93fb4c08505e229f430ac22ceb591a271a1391762cf5c55fc9a01292c9ab6549,make signoff
clean-12,pcs_port_eco,pcs_port_fast_insertion.tcl,d2c8a8be757e845ea633351c81e044d9c94aac456d29be12430d91995ac1363d,make signoff
clean-12,pcs_top_eco,6_final.odb,a791cdaf5422bafb8d9d5054192e6641216e339755642b95a1393f03bf17c6b5,make signoff
clean-12,pcs_top_eco,6_final.gds,50f298dc7eefdea5273d2202ce5b760eec769ab7ea67d38f234c20c4df8cdcc0,make signoff
clean-12,pcs_top_eco,1_2_yosys.v,1f25e83c38c32634f3e766a1985b853dc13eba5e3607c6c7bdf1d854435ac3f6,make signoff
clean-12,pcs_top_eco,6_final.v,7bee6b5c0c618b0ff0d48a39ee46daa9c1e1e029cca65a559bf333b605d95035,make signoff
clean-15,pcs_port,6_final.odb,206e570cef9ca6415029ca3a4f7b1bc34c359cad837e5971bd7b2b6d938e7f6d,make signoff
clean-15,pcs_port,6_final.gds,377b9226a4e8ef953098c368b769e7a3a7465354baf3d4bfa4839c716631fb02,make signoff
clean-15,pcs_port,1_2_yosys.v,93b6c0779b98c7b4234d2db7e10d5267de8cf35046852a35a6553b6395fcf66f,make signoff
clean-15,pcs_port,6_final.v,6ad61ebef9a281239d2d6e78a482b1d5e5dd4717dbde954644a1d9d1ac0c530e,make signoff
clean-15,pcs_port,pcs_port.lef,9bb493048a5e8dbb94dcea05db9bb622c343dbce463697ec19bb1f4780828b96,make signoff
clean-15,pcs_port,pcs_port_slow.lib,26d0405b8343c242a156cc49507378b3aae25d0958c740e552f4def22e13ed4b,make signoff
clean-15,pcs_port,pcs_port_typical.lib,0e7fa1b72b5fb0c5b85cceaabb5b3cadd3444a2162869f78dc0870fdd7a7d0a3,make signoff
clean-15,pcs_port,pcs_port_fast.lib,48e03065801e194621d04f41055434d3e45c3e1e855b8f78b321a25c6641e12a,make signoff
clean-15,pcs_port,pcs_port_slow_insertion.tcl,963968a92ef43abc50b703a7093f3d91adb23d6fae69fcf9c822364a5c41f5e8,make signoff
clean-15,pcs_port,pcs_port_typical_insertion.tcl,508639745cade52802074a33736fcbb10e96a9ea64aa00e56936f95f171ae624,make signoff
clean-15,pcs_port,pcs_port_fast_insertion.tcl,00ab73e0be0dab42981111c3571431d8e67717364ea9b9a80e0528c58ef226de,make signoff
clean-15,pcs_top,6_final.odb,4c7935a7fa20b7d3c3083d566d8eef1c2d207c1acdcee70254b414153e5909cc,make signoff
clean-15,pcs_top,6_final.gds,21f4074f4b665889eef7c4f65e0fe8a4d5b20dbe456d52b9cee3a7625e348003,make signoff
clean-15,pcs_top,1_2_yosys.v,bdf25810287684835d5fca6fcf0be0d40e314197d3ef8068374568e66e96bcbf,make signoff
clean-15,pcs_top,6_final.v,96b4180552359bc6689d2e8813f67509739398181aa7815ab50b06d437d4a186,make signoff
clean-17,pcs_port,6_final.odb,ff19635cdd953177d6b5c4ae6222ca644f592c0394e4c5bf51b0dc9e7eeaa6bd,make signoff
clean-17,pcs_port,6_final.gds,dd552d4084a83cedd391eb5122152d4c725a22a6aca283e6a79d0695c9ceeba0,make signoff
clean-17,pcs_port,1_2_yosys.v,20de817d77eb6ee906fb0f166e75e4aee2e1cba4b02732e7bb8236cfe27c7ac5,make signoff
clean-17,pcs_port,6_final.v,6ad61ebef9a281239d2d6e78a482b1d5e5dd4717dbde954644a1d9d1ac0c530e,make signoff
clean-17,pcs_port,pcs_port.lef,9bb493048a5e8dbb94dcea05db9bb622c343dbce463697ec19bb1f4780828b96,make signoff
clean-17,pcs_port,pcs_port_slow.lib,26d0405b8343c242a156cc49507378b3aae25d0958c740e552f4def22e13ed4b,make signoff
clean-17,pcs_port,pcs_port_typical.lib,0e7fa1b72b5fb0c5b85cceaabb5b3cadd3444a2162869f78dc0870fdd7a7d0a3,make signoff
clean-17,pcs_port,pcs_port_fast.lib,48e03065801e194621d04f41055434d3e45c3e1e855b8f78b321a25c6641e12a,make signoff
clean-17,pcs_port,pcs_port_slow_insertion.tcl,963968a92ef43abc50b703a7093f3d91adb23d6fae69fcf9c822364a5c41f5e8,make signoff
clean-17,pcs_port,pcs_port_typical_insertion.tcl,508639745cade52802074a33736fcbb10e96a9ea64aa00e56936f95f171ae624,make signoff
clean-17,pcs_port,pcs_port_fast_insertion.tcl,00ab73e0be0dab42981111c3571431d8e67717364ea9b9a80e0528c58ef226de,make signoff
clean-17,pcs_top,6_final.odb,4c7935a7fa20b7d3c3083d566d8eef1c2d207c1acdcee70254b414153e5909cc,make signoff
clean-17,pcs_top,6_final.gds,ab15e9e4f9713be53565bdd1754eb028920fabefcdff322b5fe67c380cc8060b,make signoff
clean-17,pcs_top,1_2_yosys.v,f88f8d1e421dea7804c57f9eca8585e3c285db0964679798c8191f7a24585706,make signoff
clean-17,pcs_top,6_final.v,96b4180552359bc6689d2e8813f67509739398181aa7815ab50b06d437d4a186,make signoff
clean-17,pcs_port_eco,6_final.odb,f9e05b838137c834f91877babb1cbdc3f93eff871562666d0b73cd84a9526390,make signoff
clean-17,pcs_port_eco,6_final.gds,1a09ee8a000790b3e3ccab7e66bcc3381e6c26f48ebc82e05ccaa5e7f6fe848b,make signoff
clean-17,pcs_port_eco,1_2_yosys.v,071c50d2220b3db1dfa9293ef7d5300dbacb56b46a863adf9b2dd96381f4bc49,make signoff
clean-17,pcs_port_eco,6_final.v,35c81cd28388ec25823b3d650ff54d123698a4d4f78ec69b399a37b1a3edd13f,make signoff
clean-17,pcs_port_eco,pcs_port.lef,9bb493048a5e8dbb94dcea05db9bb622c343dbce463697ec19bb1f4780828b96,make signoff
clean-17,pcs_port_eco,pcs_port_slow.lib,1b95c9e05c8e21c043c64d5824f569e387d447ceec9afd00eda25d14277ac308,make signoff
clean-17,pcs_port_eco,pcs_port_typical.lib,e27c4436a6d4c6896efb0aa47671711262c100fb2ce0d3872d05c99fb62c5879,make signoff
clean-17,pcs_port_eco,pcs_port_fast.lib,32ddf6ab7423dd05db2f4d55a3a9f3bd4d2f9fe67fafcfa70d1c8ba043f63360,make signoff
clean-17,pcs_port_eco,pcs_port_slow_insertion.tcl,963968a92ef43abc50b703a7093f3d91adb23d6fae69fcf9c822364a5c41f5e8,make signoff
clean-17,pcs_port_eco,pcs_port_typical_insertion.tcl,508639745cade52802074a33736fcbb10e96a9ea64aa00e56936f95f171ae624,make signoff
clean-17,pcs_port_eco,pcs_port_fast_insertion.tcl,00ab73e0be0dab42981111c3571431d8e67717364ea9b9a80e0528c58ef226de,make signoff
clean-17,pcs_top_eco,6_final.odb,4c7935a7fa20b7d3c3083d566d8eef1c2d207c1acdcee70254b414153e5909cc,make signoff
clean-17,pcs_top_eco,6_final.gds,f6792ec0ab66b81f565d2a9d15eb25e9a660814fa60871713e24c52d4160f89c,make signoff
clean-17,pcs_top_eco,1_2_yosys.v,f88f8d1e421dea7804c57f9eca8585e3c285db0964679798c8191f7a24585706,make signoff
clean-17,pcs_top_eco,6_final.v,96b4180552359bc6689d2e8813f67509739398181aa7815ab50b06d437d4a186,make signoff
clean-22,pcs_port,6_final.odb,6c40ac7436ae054e47e307fedb4dab07ff2d3efcc77369e7ebaad7bd8532783b,make signoff
clean-22,pcs_port,6_final.gds,edcd509d13ed59a55585bb60748cd630eed691a22bcd607086e14bce8a86ccc5,make signoff
clean-22,pcs_port,1_2_yosys.v,0d36e306885303165a7e75b8e0dd7d73975e5332bb1fae34b97c032b112a9fd8,make signoff
clean-22,pcs_port,6_final.v,9b5965511b5c9f421c7ed116819c44b43245e8cc9bbb3ae6cf33d959bc8d325a,make signoff
clean-22,pcs_port,pcs_port.lef,9bb493048a5e8dbb94dcea05db9bb622c343dbce463697ec19bb1f4780828b96,make signoff
clean-22,pcs_port,pcs_port_slow.lib,3c812b017b6d9d27acb781407a60934d4a022f1df8d98608cfeb201b3985ef32,make signoff
clean-22,pcs_port,pcs_port_typical.lib,27cd09ef103ea17fc4db97bde55eea9366a4ce3c486725d8ec3652fc0ef19e75,make signoff
clean-22,pcs_port,pcs_port_fast.lib,0960cb4a4b03d85dc133332d56aa92136362c1a45ac6b7ebb20c4ad1d149b5cd,make signoff
clean-22,pcs_port,pcs_port_slow_insertion.tcl,635eaeb627f7c7a916ec0c30c9477c15e71f9e0a790bd2c22bad445a274a5d93,make signoff
clean-22,pcs_port,pcs_port_typical_insertion.tcl,7609f7a3dffe3be50f5f7919385a75cf3ed193114d34b0c67760a7abf830ac9d,make signoff
clean-22,pcs_port,pcs_port_fast_insertion.tcl,75ee66bd67b4f2c98e160773c8f6c44124d4e2916ccf97af6823a93c7ca38389,make signoff
clean-22,pcs_top,6_final.odb,e4aa913be4deeb9099b2d0c9db5c7b6a23b06feb5472d8e8284cff67c90446b7,make signoff
clean-22,pcs_top,6_final.gds,d0ea8b52b94d5e82e9938912e31de255f004ea940ea2977b5d4d948ff24095fb,make signoff
clean-22,pcs_top,1_2_yosys.v,358d605ef70f91fdf1a4dc95a5f37cabca6be8f25ec3bed266bdb2840d63581d,make signoff
clean-22,pcs_top,6_final.v,51b2b98747747afb1df968e50195a7641eb9408940e971581370ee43ef44453a,make signoff
clean-24,pcs_port,6_final.odb,6c40ac7436ae054e47e307fedb4dab07ff2d3efcc77369e7ebaad7bd8532783b,make signoff
clean-24,pcs_port,6_final.gds,65467a599fc3ee1aba983452d1ef10ac04c09f9b5a539df6ded59fef33cd344c,make signoff
clean-24,pcs_port,1_2_yosys.v,ca9cee4277e3b33adcb60270ad0a8cf74d98c4d4da269f3b143181fbf3d72660,make signoff
clean-24,pcs_port,6_final.v,9b5965511b5c9f421c7ed116819c44b43245e8cc9bbb3ae6cf33d959bc8d325a,make signoff
clean-24,pcs_port,pcs_port.lef,9bb493048a5e8dbb94dcea05db9bb622c343dbce463697ec19bb1f4780828b96,make signoff
clean-24,pcs_port,pcs_port_slow.lib,3c812b017b6d9d27acb781407a60934d4a022f1df8d98608cfeb201b3985ef32,make signoff
clean-24,pcs_port,pcs_port_typical.lib,27cd09ef103ea17fc4db97bde55eea9366a4ce3c486725d8ec3652fc0ef19e75,make signoff
clean-24,pcs_port,pcs_port_fast.lib,0960cb4a4b03d85dc133332d56aa92136362c1a45ac6b7ebb20c4ad1d149b5cd,make signoff
clean-24,pcs_port,pcs_port_slow_insertion.tcl,635eaeb627f7c7a916ec0c30c9477c15e71f9e0a790bd2c22bad445a274a5d93,make signoff
clean-24,pcs_port,pcs_port_typical_insertion.tcl,7609f7a3dffe3be50f5f7919385a75cf3ed193114d34b0c67760a7abf830ac9d,make signoff
clean-24,pcs_port,pcs_port_fast_insertion.tcl,75ee66bd67b4f2c98e160773c8f6c44124d4e2916ccf97af6823a93c7ca38389,make signoff
clean-24,pcs_top,6_final.odb,7237eaa860a361e3a0b7838531609da839d6ee581bfc137524044a1352ea2372,make signoff
clean-24,pcs_top,6_final.gds,4b212a88d161c787ec5c0333c222c1d39a9b2abd0bf0cb24605a4bfb9a0b7fbc,make signoff
clean-24,pcs_top,1_2_yosys.v,c3a30c7beb3b621516216c124784482842fc805fd36eb3e6102eeaf768afec7a,make signoff
clean-24,pcs_top,6_final.v,51b2b98747747afb1df968e50195a7641eb9408940e971581370ee43ef44453a,make signoff
local-0e337c48776e,pcs_port,6_final.odb,6c40ac7436ae054e47e307fedb4dab07ff2d3efcc77369e7ebaad7bd8532783b,make signoff
local-0e337c48776e,pcs_port,6_final.gds,4412fb1a9f1a2bc99241344e7f6d71cb9464c8cd577022811951391408832a47,make signoff
local-0e337c48776e,pcs_port,1_2_yosys.v,82708a901317cb2a96652ea0697f19fd4a8bd2c0139e71d0c32ce6b4e7ce9b87,make signoff
local-0e337c48776e,pcs_port,6_final.v,9b5965511b5c9f421c7ed116819c44b43245e8cc9bbb3ae6cf33d959bc8d325a,make signoff
local-0e337c48776e,pcs_port,pcs_port.lef,9bb493048a5e8dbb94dcea05db9bb622c343dbce463697ec19bb1f4780828b96,make signoff
local-0e337c48776e,pcs_port,pcs_port_slow.lib,3c812b017b6d9d27acb781407a60934d4a022f1df8d98608cfeb201b3985ef32,make signoff
local-0e337c48776e,pcs_port,pcs_port_typical.lib,27cd09ef103ea17fc4db97bde55eea9366a4ce3c486725d8ec3652fc0ef19e75,make signoff
local-0e337c48776e,pcs_port,pcs_port_fast.lib,0960cb4a4b03d85dc133332d56aa92136362c1a45ac6b7ebb20c4ad1d149b5cd,make signoff
local-0e337c48776e,pcs_port,pcs_port_slow_insertion.tcl,635eaeb627f7c7a916ec0c30c9477c15e71f9e0a790bd2c22bad445a274a5d93,make signoff
local-0e337c48776e,pcs_port,pcs_port_typical_insertion.tcl,7609f7a3dffe3be50f5f7919385a75cf3ed193114d34b0c67760a7abf830ac9d,make signoff
local-0e337c48776e,pcs_port,pcs_port_fast_insertion.tcl,75ee66bd67b4f2c98e160773c8f6c44124d4e2916ccf97af6823a93c7ca38389,make signoff
local-0e337c48776e,pcs_top,6_final.odb,7237eaa860a361e3a0b7838531609da839d6ee581bfc137524044a1352ea2372,make signoff
local-0e337c48776e,pcs_top,6_final.gds,bccdf9c4126782d6bc1fbc9736d71a822726efc0e02774601efec3d5fea32678,make signoff
local-0e337c48776e,pcs_top,1_2_yosys.v,975daf8104776620d5d7c593b252dd5a5de1a23a3dfa5453c46e6a9d3358dc6a,make signoff
local-0e337c48776e,pcs_top,6_final.v,51b2b98747747afb1df968e50195a7641eb9408940e971581370ee43ef44453a,make signoff
local-185f61aca8c4,pcs_port,6_final.odb,6c40ac7436ae054e47e307fedb4dab07ff2d3efcc77369e7ebaad7bd8532783b,make signoff
local-185f61aca8c4,pcs_port,6_final.gds,b4af2c05e328d794b3f97ec3c8b5f3eb3947403e9b0585aa6017540db85846a3,make signoff
local-185f61aca8c4,pcs_port,1_2_yosys.v,b6a0f8162bc431985d14fa404bf1f4f3d82a49186dcb8d9b07a815dff1a5ab98,make signoff
local-185f61aca8c4,pcs_port,6_final.v,9b5965511b5c9f421c7ed116819c44b43245e8cc9bbb3ae6cf33d959bc8d325a,make signoff
local-185f61aca8c4,pcs_port,pcs_port.lef,9bb493048a5e8dbb94dcea05db9bb622c343dbce463697ec19bb1f4780828b96,make signoff
local-185f61aca8c4,pcs_port,pcs_port_slow.lib,3c812b017b6d9d27acb781407a60934d4a022f1df8d98608cfeb201b3985ef32,make signoff
local-185f61aca8c4,pcs_port,pcs_port_typical.lib,27cd09ef103ea17fc4db97bde55eea9366a4ce3c486725d8ec3652fc0ef19e75,make signoff
local-185f61aca8c4,pcs_port,pcs_port_fast.lib,0960cb4a4b03d85dc133332d56aa92136362c1a45ac6b7ebb20c4ad1d149b5cd,make signoff
local-185f61aca8c4,pcs_port,pcs_port_slow_insertion.tcl,635eaeb627f7c7a916ec0c30c9477c15e71f9e0a790bd2c22bad445a274a5d93,make signoff
local-185f61aca8c4,pcs_port,pcs_port_typical_insertion.tcl,7609f7a3dffe3be50f5f7919385a75cf3ed193114d34b0c67760a7abf830ac9d,make signoff
local-185f61aca8c4,pcs_port,pcs_port_fast_insertion.tcl,75ee66bd67b4f2c98e160773c8f6c44124d4e2916ccf97af6823a93c7ca38389,make signoff
local-185f61aca8c4,pcs_top,6_final.odb,7237eaa860a361e3a0b7838531609da839d6ee581bfc137524044a1352ea2372,make signoff
local-185f61aca8c4,pcs_top,6_final.gds,93a15b7b48de6216d2d77d64ca2f97f18088ea0cd3f45e829a8c7533ee204b29,make signoff
local-185f61aca8c4,pcs_top,1_2_yosys.v,3ef269450ae5f1acc774f6d61613c9a515588ae4fc9e4d5e6dc3b1d7f995d783,make signoff
local-185f61aca8c4,pcs_top,6_final.v,51b2b98747747afb1df968e50195a7641eb9408940e971581370ee43ef44453a,make signoff
