# Signal nets routed again on a routed database, the rest kept
# The router does not check its wires against other nets' fixed wiring, so a
# signal wire can cross a clock trunk's via pad and only sign-off's trace of the
# GDS finds the short. The nets that sign-off names are routed again here.
read_db $::env(ODB)
set block [ord::get_db_block]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

global_route -start_incremental
foreach name $::env(NETS) {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWireType] eq "FIXED" || [$net isSpecial]} {
    utl::error FLW 990 "$name is not a routed signal net of [$block getName]"
  }
  odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental

detailed_route -output_drc $::env(DRC_REPORT) -droute_end_iter 64 -verbose 1
write_db $::env(OUT)
