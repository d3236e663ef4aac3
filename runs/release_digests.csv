run,level,file,sha256,recorded
clean-10,pcs_port,6_final.gds:dates_zeroed,a9d6a3217f3bbf9747279cabdf2691d32624c513f2823c77bbbc7e834f19de3f,scripts/release_digests.py record from the run's build folder
clean-10,pcs_port,1_2_yosys.v:sources_removed,f91b94a330a87b10cd3fa436dd46a8b447f37e0a3b070905a50ecba2ae980da1,scripts/release_digests.py record from the run's build folder
clean-10,pcs_top,6_final.gds:dates_zeroed,0651e74e498345e2077d4f8f4a6ead83be97f8a518a1c6e2d3f287d6d8edf57c,scripts/release_digests.py record from the run's build folder
clean-10,pcs_top,1_2_yosys.v:sources_removed,8426b222f5e6d5460229391ff94fdfa557f069b0f1508af0aef0e1f6944b7ac3,scripts/release_digests.py record from the run's build folder
clean-12,pcs_port,6_final.gds:dates_zeroed,a9d6a3217f3bbf9747279cabdf2691d32624c513f2823c77bbbc7e834f19de3f,make signoff
clean-12,pcs_port,1_2_yosys.v:sources_removed,f91b94a330a87b10cd3fa436dd46a8b447f37e0a3b070905a50ecba2ae980da1,make signoff
clean-12,pcs_top,6_final.gds:dates_zeroed,0651e74e498345e2077d4f8f4a6ead83be97f8a518a1c6e2d3f287d6d8edf57c,make signoff
clean-12,pcs_top,1_2_yosys.v:sources_removed,8426b222f5e6d5460229391ff94fdfa557f069b0f1508af0aef0e1f6944b7ac3,make signoff
