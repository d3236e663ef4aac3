include = "signoff/pcs_top.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/orfs/results/asap7/pcs_top/base/1_2_yosys.v"
odb = "build/orfs/results/asap7/pcs_top/base/6_final.odb"
gds = "build/orfs/results/asap7/pcs_top/base/6_final.gds"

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
lef = "build/orfs/results/asap7/pcs_port/base/pcs_port.lef"
gds = "build/orfs/results/asap7/pcs_port/base/6_final.gds"
lib = { slow = "build/orfs/results/asap7/pcs_port/base/pcs_port_slow.lib", typical = "build/orfs/results/asap7/pcs_port/base/pcs_port_typical.lib", fast = "build/orfs/results/asap7/pcs_port/base/pcs_port_fast.lib" }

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

# Supply feed points for the drop analysis: the chip's bumps, modelled as points
# on the M9 straps under each 16 um pad (the specification, Power).
[power]
# Bump feed points: written by scripts/bump_sources.py, do not edit
sources.VDD = [
  ["M9", 27.080, 16.150],
  ["M9", 27.080, 66.150],
  ["M9", 27.080, 116.150],
  ["M9", 81.080, 16.150],
  ["M9", 70.280, 16.150],
  ["M9", 81.080, 66.150],
  ["M9", 70.280, 66.150],
  ["M9", 81.080, 116.150],
  ["M9", 70.280, 116.150],
  ["M9", 124.280, 16.150],
  ["M9", 124.280, 66.150],
  ["M9", 124.280, 116.150],
  ["M9", 178.280, 16.150],
  ["M9", 167.480, 16.150],
  ["M9", 178.280, 66.150],
  ["M9", 167.480, 66.150],
  ["M9", 178.280, 116.150],
  ["M9", 167.480, 116.150],
  ["M9", 232.280, 16.150],
  ["M9", 221.480, 16.150],
  ["M9", 232.280, 66.150],
  ["M9", 221.480, 66.150],
  ["M9", 232.280, 116.150],
  ["M9", 221.480, 116.150],
  ["M9", 275.480, 16.150],
  ["M9", 275.480, 66.150],
  ["M9", 275.480, 116.150],
  ["M9", 329.480, 16.150],
  ["M9", 318.680, 16.150],
  ["M9", 329.480, 66.150],
  ["M9", 318.680, 66.150],
  ["M9", 329.480, 116.150],
  ["M9", 318.680, 116.150],
  ["M9", 372.680, 16.150],
  ["M9", 372.680, 66.150],
  ["M9", 372.680, 116.150],
  ["M9", 426.680, 16.150],
  ["M9", 426.680, 66.150],
  ["M9", 426.680, 116.150],
  ["M9", 480.680, 16.150],
  ["M9", 469.880, 16.150],
  ["M9", 480.680, 66.150],
  ["M9", 469.880, 66.150],
  ["M9", 480.680, 116.150],
  ["M9", 469.880, 116.150],
  ["M9", 523.880, 16.150],
  ["M9", 523.880, 66.150],
  ["M9", 523.880, 116.150],
  ["M9", 577.880, 16.150],
  ["M9", 567.080, 16.150],
  ["M9", 577.880, 66.150],
  ["M9", 567.080, 66.150],
  ["M9", 577.880, 116.150],
  ["M9", 567.080, 116.150],
]
sources.VSS = [
  ["M9", 35.480, 53.650],
  ["M9", 35.480, 103.650],
  ["M9", 89.480, 53.650],
  ["M9", 89.480, 103.650],
  ["M9", 143.480, 53.650],
  ["M9", 132.680, 53.650],
  ["M9", 143.480, 103.650],
  ["M9", 132.680, 103.650],
  ["M9", 186.680, 53.650],
  ["M9", 186.680, 103.650],
  ["M9", 240.680, 53.650],
  ["M9", 229.880, 53.650],
  ["M9", 240.680, 103.650],
  ["M9", 229.880, 103.650],
  ["M9", 294.680, 53.650],
  ["M9", 283.880, 53.650],
  ["M9", 294.680, 103.650],
  ["M9", 283.880, 103.650],
  ["M9", 337.880, 53.650],
  ["M9", 337.880, 103.650],
  ["M9", 391.880, 53.650],
  ["M9", 381.080, 53.650],
  ["M9", 391.880, 103.650],
  ["M9", 381.080, 103.650],
  ["M9", 435.080, 53.650],
  ["M9", 435.080, 103.650],
  ["M9", 489.080, 53.650],
  ["M9", 489.080, 103.650],
  ["M9", 543.080, 53.650],
  ["M9", 532.280, 53.650],
  ["M9", 543.080, 103.650],
  ["M9", 532.280, 103.650],
  ["M9", 586.280, 53.650],
  ["M9", 586.280, 103.650],
]
# End of bump feed points
