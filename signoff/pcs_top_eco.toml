include = "signoff/pcs_top_eco.limits.toml"
design = "eco/pcs_top.json"
patience = 3

[files]
synth = "build/orfs/results/asap7/pcs_top/base/1_2_yosys.v"
odb = "build/orfs/results/asap7/pcs_top/eco/6_final.odb"
gds = "build/orfs/results/asap7/pcs_top/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pcs_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pcs_top_shift.sdc"]

# The packet buffers' and register files' timing views are the kit's, with their
# placeholder power tables removed by make views (scripts/macro_views.py), so
# that the analysis takes the specification's SRAM power from the limits alone.
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/sim/fakeregfile_128x64.v"]
lib = { typical = "build/views/fakeregfile_128x64.lib" }

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/sim/fakeregfile_64x64.v"]
lib = { typical = "build/views/fakeregfile_64x64.lib" }

# The partition, hardened once and placed four times. Its views are written
# by make port-abstract, one corner per session.
[[macro]]
name = "pcs_port"
lef = "build/orfs/results/asap7/pcs_port/eco/pcs_port.lef"
gds = "build/orfs/results/asap7/pcs_port/eco/6_final.gds"
lib = { slow = "build/orfs/results/asap7/pcs_port/eco/pcs_port_slow.lib", typical = "build/orfs/results/asap7/pcs_port/eco/pcs_port_typical.lib", fast = "build/orfs/results/asap7/pcs_port/eco/pcs_port_fast.lib" }

# Inside each partition its reset pin reaches only the partition's own reset
# synchronizer, which the partition's own run checks (its crossings check).
[[crossing]]
scheme = "other"
from = ["pcs_rst_n"]
to = ["u_port*.pcs_rst_n"]
modes = ["func"]
reason = "asynchronous reset into a hardened partition, synchronized inside it by its own reset synchronizer (checked by the partition's sign-off run)"

[[crossing]]
scheme = "reset"
from = ["pcs_rst_n", "fab_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each sampled by its own domain's reset synchronizer"

# Gray pointers and the reset handshake between pcs_clk and fab_clk, each bit
# into its own two-flop synchronizer. Synthesis merges each pointer's top binary
# bit with its equal Gray bit, so the binary register is named too.
[[crossing]]
scheme = "synchroniser"
from = ["u_fab_handshake.state", "u_pcs_handshake.state",
        "u_transport*.u_rx_buffer.u_read_pointer.gray", "u_transport*.u_rx_buffer.u_read_pointer.binary",
        "u_transport*.u_rx_framing.u_commit_walker.gray", "u_transport*.u_rx_framing.u_commit_walker.binary",
        "u_transport*.u_tx_buffer.u_read_pointer.gray", "u_transport*.u_tx_buffer.u_read_pointer.binary",
        "u_transport*.u_tx_buffer.u_write_pointer.gray", "u_transport*.u_tx_buffer.u_write_pointer.binary"]
reason = "Gray-coded buffer pointers and the reset handshake state, one bit changing per cycle (the gray_pointer assertion in the benches)"

# The transmit buffer's end marks are written on fab_clk and read on pcs_clk
# only at entries that the synchronized write pointer has passed.
[[crossing]]
scheme = "qualified"
from = ["u_transport*.u_tx_buffer.end_marks"]
to = ["u_transport*.u_tx_buffer.head_end"]
reason = "end mark held beside its SRAM word; read only behind the synchronized write pointer"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"

# The top's own database is release 1.2's, rebuilt in the same run, and only the
# partitions inside it change. The start is that run's DEF of it: the check
# refuses a start whose file equals the final database, as the copy here does.
[frozen]
start = "build/orfs/results/asap7/pcs_top/base/6_final.def"
keep = ["ports", "netlist", "placement", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["V0", "M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8",
          "M9", "V9", "Pad"]
except = []
reason = "nothing of the top's own cells, pins, wires or fill may change, only the partitions' layout inside their abstracts"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0

# Supply feed points for the drop analysis: the chip's bumps, modelled as points
# on the M9 straps under each 16 um pad (the specification, Power).
[power]
# Bump feed points: written by scripts/bump_sources.py, do not edit
sources.VDD = [
  ["M9", 23.572, 10.560],
  ["M9", 23.572, 13.760],
  ["M9", 23.572, 16.960],
  ["M9", 23.572, 20.160],
  ["M9", 23.572, 23.360],
  ["M9", 17.924, 10.560],
  ["M9", 17.924, 13.760],
  ["M9", 17.924, 16.960],
  ["M9", 17.924, 20.160],
  ["M9", 17.924, 23.360],
  ["M9", 23.572, 60.560],
  ["M9", 23.572, 63.760],
  ["M9", 23.572, 66.960],
  ["M9", 23.572, 70.160],
  ["M9", 23.572, 73.360],
  ["M9", 17.924, 60.560],
  ["M9", 17.924, 63.760],
  ["M9", 17.924, 66.960],
  ["M9", 17.924, 70.160],
  ["M9", 17.924, 73.360],
  ["M9", 23.572, 110.560],
  ["M9", 23.572, 113.760],
  ["M9", 23.572, 116.960],
  ["M9", 23.572, 120.160],
  ["M9", 23.572, 123.360],
  ["M9", 17.924, 110.560],
  ["M9", 17.924, 113.760],
  ["M9", 17.924, 116.960],
  ["M9", 17.924, 120.160],
  ["M9", 17.924, 123.360],
  ["M9", 51.812, 35.560],
  ["M9", 51.812, 38.760],
  ["M9", 51.812, 41.960],
  ["M9", 51.812, 45.160],
  ["M9", 51.812, 48.360],
  ["M9", 46.164, 35.560],
  ["M9", 46.164, 38.760],
  ["M9", 46.164, 41.960],
  ["M9", 46.164, 45.160],
  ["M9", 46.164, 48.360],
  ["M9", 51.812, 85.560],
  ["M9", 51.812, 88.760],
  ["M9", 51.812, 91.960],
  ["M9", 51.812, 95.160],
  ["M9", 51.812, 98.360],
  ["M9", 46.164, 85.560],
  ["M9", 46.164, 88.760],
  ["M9", 46.164, 91.960],
  ["M9", 46.164, 95.160],
  ["M9", 46.164, 98.360],
  ["M9", 85.700, 10.560],
  ["M9", 85.700, 13.760],
  ["M9", 85.700, 16.960],
  ["M9", 85.700, 20.160],
  ["M9", 85.700, 23.360],
  ["M9", 80.052, 10.560],
  ["M9", 80.052, 13.760],
  ["M9", 80.052, 16.960],
  ["M9", 80.052, 20.160],
  ["M9", 80.052, 23.360],
  ["M9", 74.404, 10.560],
  ["M9", 74.404, 13.760],
  ["M9", 74.404, 16.960],
  ["M9", 74.404, 20.160],
  ["M9", 74.404, 23.360],
  ["M9", 85.700, 60.560],
  ["M9", 85.700, 63.760],
  ["M9", 85.700, 66.960],
  ["M9", 85.700, 70.160],
  ["M9", 85.700, 73.360],
  ["M9", 80.052, 60.560],
  ["M9", 80.052, 63.760],
  ["M9", 80.052, 66.960],
  ["M9", 80.052, 70.160],
  ["M9", 80.052, 73.360],
  ["M9", 74.404, 60.560],
  ["M9", 74.404, 63.760],
  ["M9", 74.404, 66.960],
  ["M9", 74.404, 70.160],
  ["M9", 74.404, 73.360],
  ["M9", 85.700, 110.560],
  ["M9", 85.700, 113.760],
  ["M9", 85.700, 116.960],
  ["M9", 85.700, 120.160],
  ["M9", 85.700, 123.360],
  ["M9", 80.052, 110.560],
  ["M9", 80.052, 113.760],
  ["M9", 80.052, 116.960],
  ["M9", 80.052, 120.160],
  ["M9", 80.052, 123.360],
  ["M9", 74.404, 110.560],
  ["M9", 74.404, 113.760],
  ["M9", 74.404, 116.960],
  ["M9", 74.404, 120.160],
  ["M9", 74.404, 123.360],
  ["M9", 113.940, 35.560],
  ["M9", 113.940, 38.760],
  ["M9", 113.940, 41.960],
  ["M9", 113.940, 45.160],
  ["M9", 113.940, 48.360],
  ["M9", 108.292, 35.560],
  ["M9", 108.292, 38.760],
  ["M9", 108.292, 41.960],
  ["M9", 108.292, 45.160],
  ["M9", 108.292, 48.360],
  ["M9", 102.644, 35.560],
  ["M9", 102.644, 38.760],
  ["M9", 102.644, 41.960],
  ["M9", 102.644, 45.160],
  ["M9", 102.644, 48.360],
  ["M9", 113.940, 85.560],
  ["M9", 113.940, 88.760],
  ["M9", 113.940, 91.960],
  ["M9", 113.940, 95.160],
  ["M9", 113.940, 98.360],
  ["M9", 108.292, 85.560],
  ["M9", 108.292, 88.760],
  ["M9", 108.292, 91.960],
  ["M9", 108.292, 95.160],
  ["M9", 108.292, 98.360],
  ["M9", 102.644, 85.560],
  ["M9", 102.644, 88.760],
  ["M9", 102.644, 91.960],
  ["M9", 102.644, 95.160],
  ["M9", 102.644, 98.360],
  ["M9", 142.180, 10.560],
  ["M9", 142.180, 13.760],
  ["M9", 142.180, 16.960],
  ["M9", 142.180, 20.160],
  ["M9", 142.180, 23.360],
  ["M9", 136.532, 10.560],
  ["M9", 136.532, 13.760],
  ["M9", 136.532, 16.960],
  ["M9", 136.532, 20.160],
  ["M9", 136.532, 23.360],
  ["M9", 142.180, 60.560],
  ["M9", 142.180, 63.760],
  ["M9", 142.180, 66.960],
  ["M9", 142.180, 70.160],
  ["M9", 142.180, 73.360],
  ["M9", 136.532, 60.560],
  ["M9", 136.532, 63.760],
  ["M9", 136.532, 66.960],
  ["M9", 136.532, 70.160],
  ["M9", 136.532, 73.360],
  ["M9", 142.180, 110.560],
  ["M9", 142.180, 113.760],
  ["M9", 142.180, 116.960],
  ["M9", 142.180, 120.160],
  ["M9", 142.180, 123.360],
  ["M9", 136.532, 110.560],
  ["M9", 136.532, 113.760],
  ["M9", 136.532, 116.960],
  ["M9", 136.532, 120.160],
  ["M9", 136.532, 123.360],
  ["M9", 176.068, 35.560],
  ["M9", 176.068, 38.760],
  ["M9", 176.068, 41.960],
  ["M9", 176.068, 45.160],
  ["M9", 176.068, 48.360],
  ["M9", 170.420, 35.560],
  ["M9", 170.420, 38.760],
  ["M9", 170.420, 41.960],
  ["M9", 170.420, 45.160],
  ["M9", 170.420, 48.360],
  ["M9", 164.772, 35.560],
  ["M9", 164.772, 38.760],
  ["M9", 164.772, 41.960],
  ["M9", 164.772, 45.160],
  ["M9", 164.772, 48.360],
  ["M9", 176.068, 85.560],
  ["M9", 176.068, 88.760],
  ["M9", 176.068, 91.960],
  ["M9", 176.068, 95.160],
  ["M9", 176.068, 98.360],
  ["M9", 170.420, 85.560],
  ["M9", 170.420, 88.760],
  ["M9", 170.420, 91.960],
  ["M9", 170.420, 95.160],
  ["M9", 170.420, 98.360],
  ["M9", 164.772, 85.560],
  ["M9", 164.772, 88.760],
  ["M9", 164.772, 91.960],
  ["M9", 164.772, 95.160],
  ["M9", 164.772, 98.360],
  ["M9", 204.308, 10.560],
  ["M9", 204.308, 13.760],
  ["M9", 204.308, 16.960],
  ["M9", 204.308, 20.160],
  ["M9", 204.308, 23.360],
  ["M9", 198.660, 10.560],
  ["M9", 198.660, 13.760],
  ["M9", 198.660, 16.960],
  ["M9", 198.660, 20.160],
  ["M9", 198.660, 23.360],
  ["M9", 193.012, 10.560],
  ["M9", 193.012, 13.760],
  ["M9", 193.012, 16.960],
  ["M9", 193.012, 20.160],
  ["M9", 193.012, 23.360],
  ["M9", 204.308, 60.560],
  ["M9", 204.308, 63.760],
  ["M9", 204.308, 66.960],
  ["M9", 204.308, 70.160],
  ["M9", 204.308, 73.360],
  ["M9", 198.660, 60.560],
  ["M9", 198.660, 63.760],
  ["M9", 198.660, 66.960],
  ["M9", 198.660, 70.160],
  ["M9", 198.660, 73.360],
  ["M9", 193.012, 60.560],
  ["M9", 193.012, 63.760],
  ["M9", 193.012, 66.960],
  ["M9", 193.012, 70.160],
  ["M9", 193.012, 73.360],
  ["M9", 204.308, 110.560],
  ["M9", 204.308, 113.760],
  ["M9", 204.308, 116.960],
  ["M9", 204.308, 120.160],
  ["M9", 204.308, 123.360],
  ["M9", 198.660, 110.560],
  ["M9", 198.660, 113.760],
  ["M9", 198.660, 116.960],
  ["M9", 198.660, 120.160],
  ["M9", 198.660, 123.360],
  ["M9", 193.012, 110.560],
  ["M9", 193.012, 113.760],
  ["M9", 193.012, 116.960],
  ["M9", 193.012, 120.160],
  ["M9", 193.012, 123.360],
  ["M9", 232.548, 35.560],
  ["M9", 232.548, 38.760],
  ["M9", 232.548, 41.960],
  ["M9", 232.548, 45.160],
  ["M9", 232.548, 48.360],
  ["M9", 226.900, 35.560],
  ["M9", 226.900, 38.760],
  ["M9", 226.900, 41.960],
  ["M9", 226.900, 45.160],
  ["M9", 226.900, 48.360],
  ["M9", 232.548, 85.560],
  ["M9", 232.548, 88.760],
  ["M9", 232.548, 91.960],
  ["M9", 232.548, 95.160],
  ["M9", 232.548, 98.360],
  ["M9", 226.900, 85.560],
  ["M9", 226.900, 88.760],
  ["M9", 226.900, 91.960],
  ["M9", 226.900, 95.160],
  ["M9", 226.900, 98.360],
  ["M9", 266.436, 10.560],
  ["M9", 266.436, 13.760],
  ["M9", 266.436, 16.960],
  ["M9", 266.436, 20.160],
  ["M9", 266.436, 23.360],
  ["M9", 260.788, 10.560],
  ["M9", 260.788, 13.760],
  ["M9", 260.788, 16.960],
  ["M9", 260.788, 20.160],
  ["M9", 260.788, 23.360],
  ["M9", 255.140, 10.560],
  ["M9", 255.140, 13.760],
  ["M9", 255.140, 16.960],
  ["M9", 255.140, 20.160],
  ["M9", 255.140, 23.360],
  ["M9", 266.436, 60.560],
  ["M9", 266.436, 63.760],
  ["M9", 266.436, 66.960],
  ["M9", 266.436, 70.160],
  ["M9", 266.436, 73.360],
  ["M9", 260.788, 60.560],
  ["M9", 260.788, 63.760],
  ["M9", 260.788, 66.960],
  ["M9", 260.788, 70.160],
  ["M9", 260.788, 73.360],
  ["M9", 255.140, 60.560],
  ["M9", 255.140, 63.760],
  ["M9", 255.140, 66.960],
  ["M9", 255.140, 70.160],
  ["M9", 255.140, 73.360],
  ["M9", 266.436, 110.560],
  ["M9", 266.436, 113.760],
  ["M9", 266.436, 116.960],
  ["M9", 266.436, 120.160],
  ["M9", 266.436, 123.360],
  ["M9", 260.788, 110.560],
  ["M9", 260.788, 113.760],
  ["M9", 260.788, 116.960],
  ["M9", 260.788, 120.160],
  ["M9", 260.788, 123.360],
  ["M9", 255.140, 110.560],
  ["M9", 255.140, 113.760],
  ["M9", 255.140, 116.960],
  ["M9", 255.140, 120.160],
  ["M9", 255.140, 123.360],
  ["M9", 294.676, 35.560],
  ["M9", 294.676, 38.760],
  ["M9", 294.676, 41.960],
  ["M9", 294.676, 45.160],
  ["M9", 294.676, 48.360],
  ["M9", 289.028, 35.560],
  ["M9", 289.028, 38.760],
  ["M9", 289.028, 41.960],
  ["M9", 289.028, 45.160],
  ["M9", 289.028, 48.360],
  ["M9", 283.380, 35.560],
  ["M9", 283.380, 38.760],
  ["M9", 283.380, 41.960],
  ["M9", 283.380, 45.160],
  ["M9", 283.380, 48.360],
  ["M9", 294.676, 85.560],
  ["M9", 294.676, 88.760],
  ["M9", 294.676, 91.960],
  ["M9", 294.676, 95.160],
  ["M9", 294.676, 98.360],
  ["M9", 289.028, 85.560],
  ["M9", 289.028, 88.760],
  ["M9", 289.028, 91.960],
  ["M9", 289.028, 95.160],
  ["M9", 289.028, 98.360],
  ["M9", 283.380, 85.560],
  ["M9", 283.380, 88.760],
  ["M9", 283.380, 91.960],
  ["M9", 283.380, 95.160],
  ["M9", 283.380, 98.360],
  ["M9", 322.916, 10.560],
  ["M9", 322.916, 13.760],
  ["M9", 322.916, 16.960],
  ["M9", 322.916, 20.160],
  ["M9", 322.916, 23.360],
  ["M9", 317.268, 10.560],
  ["M9", 317.268, 13.760],
  ["M9", 317.268, 16.960],
  ["M9", 317.268, 20.160],
  ["M9", 317.268, 23.360],
  ["M9", 322.916, 60.560],
  ["M9", 322.916, 63.760],
  ["M9", 322.916, 66.960],
  ["M9", 322.916, 70.160],
  ["M9", 322.916, 73.360],
  ["M9", 317.268, 60.560],
  ["M9", 317.268, 63.760],
  ["M9", 317.268, 66.960],
  ["M9", 317.268, 70.160],
  ["M9", 317.268, 73.360],
  ["M9", 322.916, 110.560],
  ["M9", 322.916, 113.760],
  ["M9", 322.916, 116.960],
  ["M9", 322.916, 120.160],
  ["M9", 322.916, 123.360],
  ["M9", 317.268, 110.560],
  ["M9", 317.268, 113.760],
  ["M9", 317.268, 116.960],
  ["M9", 317.268, 120.160],
  ["M9", 317.268, 123.360],
  ["M9", 351.156, 35.560],
  ["M9", 351.156, 38.760],
  ["M9", 351.156, 41.960],
  ["M9", 351.156, 45.160],
  ["M9", 351.156, 48.360],
  ["M9", 345.508, 35.560],
  ["M9", 345.508, 38.760],
  ["M9", 345.508, 41.960],
  ["M9", 345.508, 45.160],
  ["M9", 345.508, 48.360],
  ["M9", 351.156, 85.560],
  ["M9", 351.156, 88.760],
  ["M9", 351.156, 91.960],
  ["M9", 351.156, 95.160],
  ["M9", 351.156, 98.360],
  ["M9", 345.508, 85.560],
  ["M9", 345.508, 88.760],
  ["M9", 345.508, 91.960],
  ["M9", 345.508, 95.160],
  ["M9", 345.508, 98.360],
  ["M9", 385.044, 10.560],
  ["M9", 385.044, 13.760],
  ["M9", 385.044, 16.960],
  ["M9", 385.044, 20.160],
  ["M9", 385.044, 23.360],
  ["M9", 379.396, 10.560],
  ["M9", 379.396, 13.760],
  ["M9", 379.396, 16.960],
  ["M9", 379.396, 20.160],
  ["M9", 379.396, 23.360],
  ["M9", 373.748, 10.560],
  ["M9", 373.748, 13.760],
  ["M9", 373.748, 16.960],
  ["M9", 373.748, 20.160],
  ["M9", 373.748, 23.360],
  ["M9", 385.044, 60.560],
  ["M9", 385.044, 63.760],
  ["M9", 385.044, 66.960],
  ["M9", 385.044, 70.160],
  ["M9", 385.044, 73.360],
  ["M9", 379.396, 60.560],
  ["M9", 379.396, 63.760],
  ["M9", 379.396, 66.960],
  ["M9", 379.396, 70.160],
  ["M9", 379.396, 73.360],
  ["M9", 373.748, 60.560],
  ["M9", 373.748, 63.760],
  ["M9", 373.748, 66.960],
  ["M9", 373.748, 70.160],
  ["M9", 373.748, 73.360],
  ["M9", 385.044, 110.560],
  ["M9", 385.044, 113.760],
  ["M9", 385.044, 116.960],
  ["M9", 385.044, 120.160],
  ["M9", 385.044, 123.360],
  ["M9", 379.396, 110.560],
  ["M9", 379.396, 113.760],
  ["M9", 379.396, 116.960],
  ["M9", 379.396, 120.160],
  ["M9", 379.396, 123.360],
  ["M9", 373.748, 110.560],
  ["M9", 373.748, 113.760],
  ["M9", 373.748, 116.960],
  ["M9", 373.748, 120.160],
  ["M9", 373.748, 123.360],
  ["M9", 413.284, 35.560],
  ["M9", 413.284, 38.760],
  ["M9", 413.284, 41.960],
  ["M9", 413.284, 45.160],
  ["M9", 413.284, 48.360],
  ["M9", 407.636, 35.560],
  ["M9", 407.636, 38.760],
  ["M9", 407.636, 41.960],
  ["M9", 407.636, 45.160],
  ["M9", 407.636, 48.360],
  ["M9", 413.284, 85.560],
  ["M9", 413.284, 88.760],
  ["M9", 413.284, 91.960],
  ["M9", 413.284, 95.160],
  ["M9", 413.284, 98.360],
  ["M9", 407.636, 85.560],
  ["M9", 407.636, 88.760],
  ["M9", 407.636, 91.960],
  ["M9", 407.636, 95.160],
  ["M9", 407.636, 98.360],
  ["M9", 441.524, 10.560],
  ["M9", 441.524, 13.760],
  ["M9", 441.524, 16.960],
  ["M9", 441.524, 20.160],
  ["M9", 441.524, 23.360],
  ["M9", 435.876, 10.560],
  ["M9", 435.876, 13.760],
  ["M9", 435.876, 16.960],
  ["M9", 435.876, 20.160],
  ["M9", 435.876, 23.360],
  ["M9", 441.524, 60.560],
  ["M9", 441.524, 63.760],
  ["M9", 441.524, 66.960],
  ["M9", 441.524, 70.160],
  ["M9", 441.524, 73.360],
  ["M9", 435.876, 60.560],
  ["M9", 435.876, 63.760],
  ["M9", 435.876, 66.960],
  ["M9", 435.876, 70.160],
  ["M9", 435.876, 73.360],
  ["M9", 441.524, 110.560],
  ["M9", 441.524, 113.760],
  ["M9", 441.524, 116.960],
  ["M9", 441.524, 120.160],
  ["M9", 441.524, 123.360],
  ["M9", 435.876, 110.560],
  ["M9", 435.876, 113.760],
  ["M9", 435.876, 116.960],
  ["M9", 435.876, 120.160],
  ["M9", 435.876, 123.360],
  ["M9", 475.412, 35.560],
  ["M9", 475.412, 38.760],
  ["M9", 475.412, 41.960],
  ["M9", 475.412, 45.160],
  ["M9", 475.412, 48.360],
  ["M9", 469.764, 35.560],
  ["M9", 469.764, 38.760],
  ["M9", 469.764, 41.960],
  ["M9", 469.764, 45.160],
  ["M9", 469.764, 48.360],
  ["M9", 464.116, 35.560],
  ["M9", 464.116, 38.760],
  ["M9", 464.116, 41.960],
  ["M9", 464.116, 45.160],
  ["M9", 464.116, 48.360],
  ["M9", 475.412, 85.560],
  ["M9", 475.412, 88.760],
  ["M9", 475.412, 91.960],
  ["M9", 475.412, 95.160],
  ["M9", 475.412, 98.360],
  ["M9", 469.764, 85.560],
  ["M9", 469.764, 88.760],
  ["M9", 469.764, 91.960],
  ["M9", 469.764, 95.160],
  ["M9", 469.764, 98.360],
  ["M9", 464.116, 85.560],
  ["M9", 464.116, 88.760],
  ["M9", 464.116, 91.960],
  ["M9", 464.116, 95.160],
  ["M9", 464.116, 98.360],
  ["M9", 503.652, 10.560],
  ["M9", 503.652, 13.760],
  ["M9", 503.652, 16.960],
  ["M9", 503.652, 20.160],
  ["M9", 503.652, 23.360],
  ["M9", 498.004, 10.560],
  ["M9", 498.004, 13.760],
  ["M9", 498.004, 16.960],
  ["M9", 498.004, 20.160],
  ["M9", 498.004, 23.360],
  ["M9", 503.652, 60.560],
  ["M9", 503.652, 63.760],
  ["M9", 503.652, 66.960],
  ["M9", 503.652, 70.160],
  ["M9", 503.652, 73.360],
  ["M9", 498.004, 60.560],
  ["M9", 498.004, 63.760],
  ["M9", 498.004, 66.960],
  ["M9", 498.004, 70.160],
  ["M9", 498.004, 73.360],
  ["M9", 503.652, 110.560],
  ["M9", 503.652, 113.760],
  ["M9", 503.652, 116.960],
  ["M9", 503.652, 120.160],
  ["M9", 503.652, 123.360],
  ["M9", 498.004, 110.560],
  ["M9", 498.004, 113.760],
  ["M9", 498.004, 116.960],
  ["M9", 498.004, 120.160],
  ["M9", 498.004, 123.360],
  ["M9", 531.892, 35.560],
  ["M9", 531.892, 38.760],
  ["M9", 531.892, 41.960],
  ["M9", 531.892, 45.160],
  ["M9", 531.892, 48.360],
  ["M9", 526.244, 35.560],
  ["M9", 526.244, 38.760],
  ["M9", 526.244, 41.960],
  ["M9", 526.244, 45.160],
  ["M9", 526.244, 48.360],
  ["M9", 531.892, 85.560],
  ["M9", 531.892, 88.760],
  ["M9", 531.892, 91.960],
  ["M9", 531.892, 95.160],
  ["M9", 531.892, 98.360],
  ["M9", 526.244, 85.560],
  ["M9", 526.244, 88.760],
  ["M9", 526.244, 91.960],
  ["M9", 526.244, 95.160],
  ["M9", 526.244, 98.360],
  ["M9", 565.780, 10.560],
  ["M9", 565.780, 13.760],
  ["M9", 565.780, 16.960],
  ["M9", 565.780, 20.160],
  ["M9", 565.780, 23.360],
  ["M9", 560.132, 10.560],
  ["M9", 560.132, 13.760],
  ["M9", 560.132, 16.960],
  ["M9", 560.132, 20.160],
  ["M9", 560.132, 23.360],
  ["M9", 554.484, 10.560],
  ["M9", 554.484, 13.760],
  ["M9", 554.484, 16.960],
  ["M9", 554.484, 20.160],
  ["M9", 554.484, 23.360],
  ["M9", 565.780, 60.560],
  ["M9", 565.780, 63.760],
  ["M9", 565.780, 66.960],
  ["M9", 565.780, 70.160],
  ["M9", 565.780, 73.360],
  ["M9", 560.132, 60.560],
  ["M9", 560.132, 63.760],
  ["M9", 560.132, 66.960],
  ["M9", 560.132, 70.160],
  ["M9", 560.132, 73.360],
  ["M9", 554.484, 60.560],
  ["M9", 554.484, 63.760],
  ["M9", 554.484, 66.960],
  ["M9", 554.484, 70.160],
  ["M9", 554.484, 73.360],
  ["M9", 565.780, 110.560],
  ["M9", 565.780, 113.760],
  ["M9", 565.780, 116.960],
  ["M9", 565.780, 120.160],
  ["M9", 565.780, 123.360],
  ["M9", 560.132, 110.560],
  ["M9", 560.132, 113.760],
  ["M9", 560.132, 116.960],
  ["M9", 560.132, 120.160],
  ["M9", 560.132, 123.360],
  ["M9", 554.484, 110.560],
  ["M9", 554.484, 113.760],
  ["M9", 554.484, 116.960],
  ["M9", 554.484, 120.160],
  ["M9", 554.484, 123.360],
  ["M9", 594.020, 35.560],
  ["M9", 594.020, 38.760],
  ["M9", 594.020, 41.960],
  ["M9", 594.020, 45.160],
  ["M9", 594.020, 48.360],
  ["M9", 588.372, 35.560],
  ["M9", 588.372, 38.760],
  ["M9", 588.372, 41.960],
  ["M9", 588.372, 45.160],
  ["M9", 588.372, 48.360],
  ["M9", 582.724, 35.560],
  ["M9", 582.724, 38.760],
  ["M9", 582.724, 41.960],
  ["M9", 582.724, 45.160],
  ["M9", 582.724, 48.360],
  ["M9", 594.020, 85.560],
  ["M9", 594.020, 88.760],
  ["M9", 594.020, 91.960],
  ["M9", 594.020, 95.160],
  ["M9", 594.020, 98.360],
  ["M9", 588.372, 85.560],
  ["M9", 588.372, 88.760],
  ["M9", 588.372, 91.960],
  ["M9", 588.372, 95.160],
  ["M9", 588.372, 98.360],
  ["M9", 582.724, 85.560],
  ["M9", 582.724, 88.760],
  ["M9", 582.724, 91.960],
  ["M9", 582.724, 95.160],
  ["M9", 582.724, 98.360],
]
sources.VSS = [
  ["M9", 26.396, 35.560],
  ["M9", 26.396, 38.760],
  ["M9", 26.396, 41.960],
  ["M9", 26.396, 45.160],
  ["M9", 26.396, 48.360],
  ["M9", 20.748, 35.560],
  ["M9", 20.748, 38.760],
  ["M9", 20.748, 41.960],
  ["M9", 20.748, 45.160],
  ["M9", 20.748, 48.360],
  ["M9", 15.100, 35.560],
  ["M9", 15.100, 38.760],
  ["M9", 15.100, 41.960],
  ["M9", 15.100, 45.160],
  ["M9", 15.100, 48.360],
  ["M9", 26.396, 85.560],
  ["M9", 26.396, 88.760],
  ["M9", 26.396, 91.960],
  ["M9", 26.396, 95.160],
  ["M9", 26.396, 98.360],
  ["M9", 20.748, 85.560],
  ["M9", 20.748, 88.760],
  ["M9", 20.748, 91.960],
  ["M9", 20.748, 95.160],
  ["M9", 20.748, 98.360],
  ["M9", 15.100, 85.560],
  ["M9", 15.100, 88.760],
  ["M9", 15.100, 91.960],
  ["M9", 15.100, 95.160],
  ["M9", 15.100, 98.360],
  ["M9", 54.636, 10.560],
  ["M9", 54.636, 13.760],
  ["M9", 54.636, 16.960],
  ["M9", 54.636, 20.160],
  ["M9", 54.636, 23.360],
  ["M9", 48.988, 10.560],
  ["M9", 48.988, 13.760],
  ["M9", 48.988, 16.960],
  ["M9", 48.988, 20.160],
  ["M9", 48.988, 23.360],
  ["M9", 43.340, 10.560],
  ["M9", 43.340, 13.760],
  ["M9", 43.340, 16.960],
  ["M9", 43.340, 20.160],
  ["M9", 43.340, 23.360],
  ["M9", 54.636, 60.560],
  ["M9", 54.636, 63.760],
  ["M9", 54.636, 66.960],
  ["M9", 54.636, 70.160],
  ["M9", 54.636, 73.360],
  ["M9", 48.988, 60.560],
  ["M9", 48.988, 63.760],
  ["M9", 48.988, 66.960],
  ["M9", 48.988, 70.160],
  ["M9", 48.988, 73.360],
  ["M9", 43.340, 60.560],
  ["M9", 43.340, 63.760],
  ["M9", 43.340, 66.960],
  ["M9", 43.340, 70.160],
  ["M9", 43.340, 73.360],
  ["M9", 54.636, 110.560],
  ["M9", 54.636, 113.760],
  ["M9", 54.636, 116.960],
  ["M9", 54.636, 120.160],
  ["M9", 54.636, 123.360],
  ["M9", 48.988, 110.560],
  ["M9", 48.988, 113.760],
  ["M9", 48.988, 116.960],
  ["M9", 48.988, 120.160],
  ["M9", 48.988, 123.360],
  ["M9", 43.340, 110.560],
  ["M9", 43.340, 113.760],
  ["M9", 43.340, 116.960],
  ["M9", 43.340, 120.160],
  ["M9", 43.340, 123.360],
  ["M9", 82.876, 35.560],
  ["M9", 82.876, 38.760],
  ["M9", 82.876, 41.960],
  ["M9", 82.876, 45.160],
  ["M9", 82.876, 48.360],
  ["M9", 77.228, 35.560],
  ["M9", 77.228, 38.760],
  ["M9", 77.228, 41.960],
  ["M9", 77.228, 45.160],
  ["M9", 77.228, 48.360],
  ["M9", 82.876, 85.560],
  ["M9", 82.876, 88.760],
  ["M9", 82.876, 91.960],
  ["M9", 82.876, 95.160],
  ["M9", 82.876, 98.360],
  ["M9", 77.228, 85.560],
  ["M9", 77.228, 88.760],
  ["M9", 77.228, 91.960],
  ["M9", 77.228, 95.160],
  ["M9", 77.228, 98.360],
  ["M9", 111.116, 10.560],
  ["M9", 111.116, 13.760],
  ["M9", 111.116, 16.960],
  ["M9", 111.116, 20.160],
  ["M9", 111.116, 23.360],
  ["M9", 105.468, 10.560],
  ["M9", 105.468, 13.760],
  ["M9", 105.468, 16.960],
  ["M9", 105.468, 20.160],
  ["M9", 105.468, 23.360],
  ["M9", 111.116, 60.560],
  ["M9", 111.116, 63.760],
  ["M9", 111.116, 66.960],
  ["M9", 111.116, 70.160],
  ["M9", 111.116, 73.360],
  ["M9", 105.468, 60.560],
  ["M9", 105.468, 63.760],
  ["M9", 105.468, 66.960],
  ["M9", 105.468, 70.160],
  ["M9", 105.468, 73.360],
  ["M9", 111.116, 110.560],
  ["M9", 111.116, 113.760],
  ["M9", 111.116, 116.960],
  ["M9", 111.116, 120.160],
  ["M9", 111.116, 123.360],
  ["M9", 105.468, 110.560],
  ["M9", 105.468, 113.760],
  ["M9", 105.468, 116.960],
  ["M9", 105.468, 120.160],
  ["M9", 105.468, 123.360],
  ["M9", 145.004, 35.560],
  ["M9", 145.004, 38.760],
  ["M9", 145.004, 41.960],
  ["M9", 145.004, 45.160],
  ["M9", 145.004, 48.360],
  ["M9", 139.356, 35.560],
  ["M9", 139.356, 38.760],
  ["M9", 139.356, 41.960],
  ["M9", 139.356, 45.160],
  ["M9", 139.356, 48.360],
  ["M9", 133.708, 35.560],
  ["M9", 133.708, 38.760],
  ["M9", 133.708, 41.960],
  ["M9", 133.708, 45.160],
  ["M9", 133.708, 48.360],
  ["M9", 145.004, 85.560],
  ["M9", 145.004, 88.760],
  ["M9", 145.004, 91.960],
  ["M9", 145.004, 95.160],
  ["M9", 145.004, 98.360],
  ["M9", 139.356, 85.560],
  ["M9", 139.356, 88.760],
  ["M9", 139.356, 91.960],
  ["M9", 139.356, 95.160],
  ["M9", 139.356, 98.360],
  ["M9", 133.708, 85.560],
  ["M9", 133.708, 88.760],
  ["M9", 133.708, 91.960],
  ["M9", 133.708, 95.160],
  ["M9", 133.708, 98.360],
  ["M9", 173.244, 10.560],
  ["M9", 173.244, 13.760],
  ["M9", 173.244, 16.960],
  ["M9", 173.244, 20.160],
  ["M9", 173.244, 23.360],
  ["M9", 167.596, 10.560],
  ["M9", 167.596, 13.760],
  ["M9", 167.596, 16.960],
  ["M9", 167.596, 20.160],
  ["M9", 167.596, 23.360],
  ["M9", 173.244, 60.560],
  ["M9", 173.244, 63.760],
  ["M9", 173.244, 66.960],
  ["M9", 173.244, 70.160],
  ["M9", 173.244, 73.360],
  ["M9", 167.596, 60.560],
  ["M9", 167.596, 63.760],
  ["M9", 167.596, 66.960],
  ["M9", 167.596, 70.160],
  ["M9", 167.596, 73.360],
  ["M9", 173.244, 110.560],
  ["M9", 173.244, 113.760],
  ["M9", 173.244, 116.960],
  ["M9", 173.244, 120.160],
  ["M9", 173.244, 123.360],
  ["M9", 167.596, 110.560],
  ["M9", 167.596, 113.760],
  ["M9", 167.596, 116.960],
  ["M9", 167.596, 120.160],
  ["M9", 167.596, 123.360],
  ["M9", 201.484, 35.560],
  ["M9", 201.484, 38.760],
  ["M9", 201.484, 41.960],
  ["M9", 201.484, 45.160],
  ["M9", 201.484, 48.360],
  ["M9", 195.836, 35.560],
  ["M9", 195.836, 38.760],
  ["M9", 195.836, 41.960],
  ["M9", 195.836, 45.160],
  ["M9", 195.836, 48.360],
  ["M9", 201.484, 85.560],
  ["M9", 201.484, 88.760],
  ["M9", 201.484, 91.960],
  ["M9", 201.484, 95.160],
  ["M9", 201.484, 98.360],
  ["M9", 195.836, 85.560],
  ["M9", 195.836, 88.760],
  ["M9", 195.836, 91.960],
  ["M9", 195.836, 95.160],
  ["M9", 195.836, 98.360],
  ["M9", 235.372, 10.560],
  ["M9", 235.372, 13.760],
  ["M9", 235.372, 16.960],
  ["M9", 235.372, 20.160],
  ["M9", 235.372, 23.360],
  ["M9", 229.724, 10.560],
  ["M9", 229.724, 13.760],
  ["M9", 229.724, 16.960],
  ["M9", 229.724, 20.160],
  ["M9", 229.724, 23.360],
  ["M9", 224.076, 10.560],
  ["M9", 224.076, 13.760],
  ["M9", 224.076, 16.960],
  ["M9", 224.076, 20.160],
  ["M9", 224.076, 23.360],
  ["M9", 235.372, 60.560],
  ["M9", 235.372, 63.760],
  ["M9", 235.372, 66.960],
  ["M9", 235.372, 70.160],
  ["M9", 235.372, 73.360],
  ["M9", 229.724, 60.560],
  ["M9", 229.724, 63.760],
  ["M9", 229.724, 66.960],
  ["M9", 229.724, 70.160],
  ["M9", 229.724, 73.360],
  ["M9", 224.076, 60.560],
  ["M9", 224.076, 63.760],
  ["M9", 224.076, 66.960],
  ["M9", 224.076, 70.160],
  ["M9", 224.076, 73.360],
  ["M9", 235.372, 110.560],
  ["M9", 235.372, 113.760],
  ["M9", 235.372, 116.960],
  ["M9", 235.372, 120.160],
  ["M9", 235.372, 123.360],
  ["M9", 229.724, 110.560],
  ["M9", 229.724, 113.760],
  ["M9", 229.724, 116.960],
  ["M9", 229.724, 120.160],
  ["M9", 229.724, 123.360],
  ["M9", 224.076, 110.560],
  ["M9", 224.076, 113.760],
  ["M9", 224.076, 116.960],
  ["M9", 224.076, 120.160],
  ["M9", 224.076, 123.360],
  ["M9", 263.612, 35.560],
  ["M9", 263.612, 38.760],
  ["M9", 263.612, 41.960],
  ["M9", 263.612, 45.160],
  ["M9", 263.612, 48.360],
  ["M9", 257.964, 35.560],
  ["M9", 257.964, 38.760],
  ["M9", 257.964, 41.960],
  ["M9", 257.964, 45.160],
  ["M9", 257.964, 48.360],
  ["M9", 263.612, 85.560],
  ["M9", 263.612, 88.760],
  ["M9", 263.612, 91.960],
  ["M9", 263.612, 95.160],
  ["M9", 263.612, 98.360],
  ["M9", 257.964, 85.560],
  ["M9", 257.964, 88.760],
  ["M9", 257.964, 91.960],
  ["M9", 257.964, 95.160],
  ["M9", 257.964, 98.360],
  ["M9", 291.852, 10.560],
  ["M9", 291.852, 13.760],
  ["M9", 291.852, 16.960],
  ["M9", 291.852, 20.160],
  ["M9", 291.852, 23.360],
  ["M9", 286.204, 10.560],
  ["M9", 286.204, 13.760],
  ["M9", 286.204, 16.960],
  ["M9", 286.204, 20.160],
  ["M9", 286.204, 23.360],
  ["M9", 291.852, 60.560],
  ["M9", 291.852, 63.760],
  ["M9", 291.852, 66.960],
  ["M9", 291.852, 70.160],
  ["M9", 291.852, 73.360],
  ["M9", 286.204, 60.560],
  ["M9", 286.204, 63.760],
  ["M9", 286.204, 66.960],
  ["M9", 286.204, 70.160],
  ["M9", 286.204, 73.360],
  ["M9", 291.852, 110.560],
  ["M9", 291.852, 113.760],
  ["M9", 291.852, 116.960],
  ["M9", 291.852, 120.160],
  ["M9", 291.852, 123.360],
  ["M9", 286.204, 110.560],
  ["M9", 286.204, 113.760],
  ["M9", 286.204, 116.960],
  ["M9", 286.204, 120.160],
  ["M9", 286.204, 123.360],
  ["M9", 325.740, 35.560],
  ["M9", 325.740, 38.760],
  ["M9", 325.740, 41.960],
  ["M9", 325.740, 45.160],
  ["M9", 325.740, 48.360],
  ["M9", 320.092, 35.560],
  ["M9", 320.092, 38.760],
  ["M9", 320.092, 41.960],
  ["M9", 320.092, 45.160],
  ["M9", 320.092, 48.360],
  ["M9", 314.444, 35.560],
  ["M9", 314.444, 38.760],
  ["M9", 314.444, 41.960],
  ["M9", 314.444, 45.160],
  ["M9", 314.444, 48.360],
  ["M9", 325.740, 85.560],
  ["M9", 325.740, 88.760],
  ["M9", 325.740, 91.960],
  ["M9", 325.740, 95.160],
  ["M9", 325.740, 98.360],
  ["M9", 320.092, 85.560],
  ["M9", 320.092, 88.760],
  ["M9", 320.092, 91.960],
  ["M9", 320.092, 95.160],
  ["M9", 320.092, 98.360],
  ["M9", 314.444, 85.560],
  ["M9", 314.444, 88.760],
  ["M9", 314.444, 91.960],
  ["M9", 314.444, 95.160],
  ["M9", 314.444, 98.360],
  ["M9", 353.980, 10.560],
  ["M9", 353.980, 13.760],
  ["M9", 353.980, 16.960],
  ["M9", 353.980, 20.160],
  ["M9", 353.980, 23.360],
  ["M9", 348.332, 10.560],
  ["M9", 348.332, 13.760],
  ["M9", 348.332, 16.960],
  ["M9", 348.332, 20.160],
  ["M9", 348.332, 23.360],
  ["M9", 342.684, 10.560],
  ["M9", 342.684, 13.760],
  ["M9", 342.684, 16.960],
  ["M9", 342.684, 20.160],
  ["M9", 342.684, 23.360],
  ["M9", 353.980, 60.560],
  ["M9", 353.980, 63.760],
  ["M9", 353.980, 66.960],
  ["M9", 353.980, 70.160],
  ["M9", 353.980, 73.360],
  ["M9", 348.332, 60.560],
  ["M9", 348.332, 63.760],
  ["M9", 348.332, 66.960],
  ["M9", 348.332, 70.160],
  ["M9", 348.332, 73.360],
  ["M9", 342.684, 60.560],
  ["M9", 342.684, 63.760],
  ["M9", 342.684, 66.960],
  ["M9", 342.684, 70.160],
  ["M9", 342.684, 73.360],
  ["M9", 353.980, 110.560],
  ["M9", 353.980, 113.760],
  ["M9", 353.980, 116.960],
  ["M9", 353.980, 120.160],
  ["M9", 353.980, 123.360],
  ["M9", 348.332, 110.560],
  ["M9", 348.332, 113.760],
  ["M9", 348.332, 116.960],
  ["M9", 348.332, 120.160],
  ["M9", 348.332, 123.360],
  ["M9", 342.684, 110.560],
  ["M9", 342.684, 113.760],
  ["M9", 342.684, 116.960],
  ["M9", 342.684, 120.160],
  ["M9", 342.684, 123.360],
  ["M9", 382.220, 35.560],
  ["M9", 382.220, 38.760],
  ["M9", 382.220, 41.960],
  ["M9", 382.220, 45.160],
  ["M9", 382.220, 48.360],
  ["M9", 376.572, 35.560],
  ["M9", 376.572, 38.760],
  ["M9", 376.572, 41.960],
  ["M9", 376.572, 45.160],
  ["M9", 376.572, 48.360],
  ["M9", 382.220, 85.560],
  ["M9", 382.220, 88.760],
  ["M9", 382.220, 91.960],
  ["M9", 382.220, 95.160],
  ["M9", 382.220, 98.360],
  ["M9", 376.572, 85.560],
  ["M9", 376.572, 88.760],
  ["M9", 376.572, 91.960],
  ["M9", 376.572, 95.160],
  ["M9", 376.572, 98.360],
  ["M9", 416.108, 10.560],
  ["M9", 416.108, 13.760],
  ["M9", 416.108, 16.960],
  ["M9", 416.108, 20.160],
  ["M9", 416.108, 23.360],
  ["M9", 410.460, 10.560],
  ["M9", 410.460, 13.760],
  ["M9", 410.460, 16.960],
  ["M9", 410.460, 20.160],
  ["M9", 410.460, 23.360],
  ["M9", 404.812, 10.560],
  ["M9", 404.812, 13.760],
  ["M9", 404.812, 16.960],
  ["M9", 404.812, 20.160],
  ["M9", 404.812, 23.360],
  ["M9", 416.108, 60.560],
  ["M9", 416.108, 63.760],
  ["M9", 416.108, 66.960],
  ["M9", 416.108, 70.160],
  ["M9", 416.108, 73.360],
  ["M9", 410.460, 60.560],
  ["M9", 410.460, 63.760],
  ["M9", 410.460, 66.960],
  ["M9", 410.460, 70.160],
  ["M9", 410.460, 73.360],
  ["M9", 404.812, 60.560],
  ["M9", 404.812, 63.760],
  ["M9", 404.812, 66.960],
  ["M9", 404.812, 70.160],
  ["M9", 404.812, 73.360],
  ["M9", 416.108, 110.560],
  ["M9", 416.108, 113.760],
  ["M9", 416.108, 116.960],
  ["M9", 416.108, 120.160],
  ["M9", 416.108, 123.360],
  ["M9", 410.460, 110.560],
  ["M9", 410.460, 113.760],
  ["M9", 410.460, 116.960],
  ["M9", 410.460, 120.160],
  ["M9", 410.460, 123.360],
  ["M9", 404.812, 110.560],
  ["M9", 404.812, 113.760],
  ["M9", 404.812, 116.960],
  ["M9", 404.812, 120.160],
  ["M9", 404.812, 123.360],
  ["M9", 444.348, 35.560],
  ["M9", 444.348, 38.760],
  ["M9", 444.348, 41.960],
  ["M9", 444.348, 45.160],
  ["M9", 444.348, 48.360],
  ["M9", 438.700, 35.560],
  ["M9", 438.700, 38.760],
  ["M9", 438.700, 41.960],
  ["M9", 438.700, 45.160],
  ["M9", 438.700, 48.360],
  ["M9", 433.052, 35.560],
  ["M9", 433.052, 38.760],
  ["M9", 433.052, 41.960],
  ["M9", 433.052, 45.160],
  ["M9", 433.052, 48.360],
  ["M9", 444.348, 85.560],
  ["M9", 444.348, 88.760],
  ["M9", 444.348, 91.960],
  ["M9", 444.348, 95.160],
  ["M9", 444.348, 98.360],
  ["M9", 438.700, 85.560],
  ["M9", 438.700, 88.760],
  ["M9", 438.700, 91.960],
  ["M9", 438.700, 95.160],
  ["M9", 438.700, 98.360],
  ["M9", 433.052, 85.560],
  ["M9", 433.052, 88.760],
  ["M9", 433.052, 91.960],
  ["M9", 433.052, 95.160],
  ["M9", 433.052, 98.360],
  ["M9", 472.588, 10.560],
  ["M9", 472.588, 13.760],
  ["M9", 472.588, 16.960],
  ["M9", 472.588, 20.160],
  ["M9", 472.588, 23.360],
  ["M9", 466.940, 10.560],
  ["M9", 466.940, 13.760],
  ["M9", 466.940, 16.960],
  ["M9", 466.940, 20.160],
  ["M9", 466.940, 23.360],
  ["M9", 472.588, 60.560],
  ["M9", 472.588, 63.760],
  ["M9", 472.588, 66.960],
  ["M9", 472.588, 70.160],
  ["M9", 472.588, 73.360],
  ["M9", 466.940, 60.560],
  ["M9", 466.940, 63.760],
  ["M9", 466.940, 66.960],
  ["M9", 466.940, 70.160],
  ["M9", 466.940, 73.360],
  ["M9", 472.588, 110.560],
  ["M9", 472.588, 113.760],
  ["M9", 472.588, 116.960],
  ["M9", 472.588, 120.160],
  ["M9", 472.588, 123.360],
  ["M9", 466.940, 110.560],
  ["M9", 466.940, 113.760],
  ["M9", 466.940, 116.960],
  ["M9", 466.940, 120.160],
  ["M9", 466.940, 123.360],
  ["M9", 506.476, 35.560],
  ["M9", 506.476, 38.760],
  ["M9", 506.476, 41.960],
  ["M9", 506.476, 45.160],
  ["M9", 506.476, 48.360],
  ["M9", 500.828, 35.560],
  ["M9", 500.828, 38.760],
  ["M9", 500.828, 41.960],
  ["M9", 500.828, 45.160],
  ["M9", 500.828, 48.360],
  ["M9", 495.180, 35.560],
  ["M9", 495.180, 38.760],
  ["M9", 495.180, 41.960],
  ["M9", 495.180, 45.160],
  ["M9", 495.180, 48.360],
  ["M9", 506.476, 85.560],
  ["M9", 506.476, 88.760],
  ["M9", 506.476, 91.960],
  ["M9", 506.476, 95.160],
  ["M9", 506.476, 98.360],
  ["M9", 500.828, 85.560],
  ["M9", 500.828, 88.760],
  ["M9", 500.828, 91.960],
  ["M9", 500.828, 95.160],
  ["M9", 500.828, 98.360],
  ["M9", 495.180, 85.560],
  ["M9", 495.180, 88.760],
  ["M9", 495.180, 91.960],
  ["M9", 495.180, 95.160],
  ["M9", 495.180, 98.360],
  ["M9", 534.716, 10.560],
  ["M9", 534.716, 13.760],
  ["M9", 534.716, 16.960],
  ["M9", 534.716, 20.160],
  ["M9", 534.716, 23.360],
  ["M9", 529.068, 10.560],
  ["M9", 529.068, 13.760],
  ["M9", 529.068, 16.960],
  ["M9", 529.068, 20.160],
  ["M9", 529.068, 23.360],
  ["M9", 523.420, 10.560],
  ["M9", 523.420, 13.760],
  ["M9", 523.420, 16.960],
  ["M9", 523.420, 20.160],
  ["M9", 523.420, 23.360],
  ["M9", 534.716, 60.560],
  ["M9", 534.716, 63.760],
  ["M9", 534.716, 66.960],
  ["M9", 534.716, 70.160],
  ["M9", 534.716, 73.360],
  ["M9", 529.068, 60.560],
  ["M9", 529.068, 63.760],
  ["M9", 529.068, 66.960],
  ["M9", 529.068, 70.160],
  ["M9", 529.068, 73.360],
  ["M9", 523.420, 60.560],
  ["M9", 523.420, 63.760],
  ["M9", 523.420, 66.960],
  ["M9", 523.420, 70.160],
  ["M9", 523.420, 73.360],
  ["M9", 534.716, 110.560],
  ["M9", 534.716, 113.760],
  ["M9", 534.716, 116.960],
  ["M9", 534.716, 120.160],
  ["M9", 534.716, 123.360],
  ["M9", 529.068, 110.560],
  ["M9", 529.068, 113.760],
  ["M9", 529.068, 116.960],
  ["M9", 529.068, 120.160],
  ["M9", 529.068, 123.360],
  ["M9", 523.420, 110.560],
  ["M9", 523.420, 113.760],
  ["M9", 523.420, 116.960],
  ["M9", 523.420, 120.160],
  ["M9", 523.420, 123.360],
  ["M9", 562.956, 35.560],
  ["M9", 562.956, 38.760],
  ["M9", 562.956, 41.960],
  ["M9", 562.956, 45.160],
  ["M9", 562.956, 48.360],
  ["M9", 557.308, 35.560],
  ["M9", 557.308, 38.760],
  ["M9", 557.308, 41.960],
  ["M9", 557.308, 45.160],
  ["M9", 557.308, 48.360],
  ["M9", 562.956, 85.560],
  ["M9", 562.956, 88.760],
  ["M9", 562.956, 91.960],
  ["M9", 562.956, 95.160],
  ["M9", 562.956, 98.360],
  ["M9", 557.308, 85.560],
  ["M9", 557.308, 88.760],
  ["M9", 557.308, 91.960],
  ["M9", 557.308, 95.160],
  ["M9", 557.308, 98.360],
  ["M9", 591.196, 10.560],
  ["M9", 591.196, 13.760],
  ["M9", 591.196, 16.960],
  ["M9", 591.196, 20.160],
  ["M9", 591.196, 23.360],
  ["M9", 585.548, 10.560],
  ["M9", 585.548, 13.760],
  ["M9", 585.548, 16.960],
  ["M9", 585.548, 20.160],
  ["M9", 585.548, 23.360],
  ["M9", 591.196, 60.560],
  ["M9", 591.196, 63.760],
  ["M9", 591.196, 66.960],
  ["M9", 591.196, 70.160],
  ["M9", 591.196, 73.360],
  ["M9", 585.548, 60.560],
  ["M9", 585.548, 63.760],
  ["M9", 585.548, 66.960],
  ["M9", 585.548, 70.160],
  ["M9", 585.548, 73.360],
  ["M9", 591.196, 110.560],
  ["M9", 591.196, 113.760],
  ["M9", 591.196, 116.960],
  ["M9", 591.196, 120.160],
  ["M9", 591.196, 123.360],
  ["M9", 585.548, 110.560],
  ["M9", 585.548, 113.760],
  ["M9", 585.548, 116.960],
  ["M9", 585.548, 120.160],
  ["M9", 585.548, 123.360],
]
# End of bump feed points
