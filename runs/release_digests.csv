run,level,file,sha256,recorded
clean-15,pcs_port,6_final.odb:access_points_sorted,bc32d23d0676793c055f5be201bbc9c75cf2e29562f585fe48ab62cb673dc301,scripts/release_digests.py record from the run's build folder (database written again without access points and hashed with their sorted list)
clean-15,pcs_port,6_final.gds:dates_zeroed,c496ec6dfe05d98395657da1eca6fbf67b9a7842274b5c6644e656f971901a66,scripts/release_digests.py record from the run's build folder (dates of BGNLIB and BGNSTR zeroed)
clean-15,pcs_port,1_2_yosys.v:sources_removed,a437d12a99b7765899262d7a5df5b7e815e4371baaf0a34960b8a6e3b503dc3e,scripts/release_digests.py record from the run's build folder (Yosys source attributes removed)
clean-15,pcs_top,6_final.odb:access_points_sorted,4271c885b0846de307a5ef029770a47a0a071cec238d0107c652232f48022264,scripts/release_digests.py record from the run's build folder (database written again without access points and hashed with their sorted list)
clean-15,pcs_top,6_final.gds:dates_zeroed,34f8724454d1c5f486bb97902ef702c851f0f6c74c842bfb9d8d8750bc4ec21c,scripts/release_digests.py record from the run's build folder (dates of BGNLIB and BGNSTR zeroed)
clean-15,pcs_top,1_2_yosys.v:sources_removed,8426b222f5e6d5460229391ff94fdfa557f069b0f1508af0aef0e1f6944b7ac3,scripts/release_digests.py record from the run's build folder (Yosys source attributes removed)
