# Second route of a block after its ECO
# An ECO that adds a few thousand hold buffers can end its route with a few
# dozen shorts left between the new nets. Routing the finished block again
# from its guides clears them.
read_db $::env(RESULTS_DIR)/6_final.odb
detailed_route -output_drc $::env(RESULTS_DIR)/7_reroute_drc.rpt -droute_end_iter 64 -verbose 1
write_db $::env(RESULTS_DIR)/7_reroute.odb
