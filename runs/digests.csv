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
