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

# The read response's request and acknowledge, one flop each way between the
# configuration decoder's side and the receive buffer's fabric register.
[[crossing]]
scheme = "synchroniser"
from = ["u_transport*.u_response.request", "u_transport*.u_rx_buffer.response_acknowledge"]
reason = "four-phase handshake of the read response, each side a single flop into a two-flop synchronizer"

# The response fields stay in the configuration decoder from before the request
# rises until the acknowledge has come back, and the fabric register loads the
# header built from them only behind the synchronized request.
[[crossing]]
scheme = "qualified"
from = ["u_transport*.u_config.response_address", "u_transport*.u_config.response_data",
        "u_transport*.u_config.response_tag", "u_transport*.u_config.response_error"]
to = ["u_transport*.u_rx_buffer.fab_rx_data", "u_transport*.u_rx_buffer.fab_rx_error"]
reason = "read response fields held while the response is busy; loaded only behind the synchronized request"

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
  ["M9", 23.640, 10.560],
  ["M9", 23.640, 13.760],
  ["M9", 23.640, 16.960],
  ["M9", 23.640, 20.160],
  ["M9", 23.640, 23.360],
  ["M9", 17.976, 10.560],
  ["M9", 17.976, 13.760],
  ["M9", 17.976, 16.960],
  ["M9", 17.976, 20.160],
  ["M9", 17.976, 23.360],
  ["M9", 23.640, 60.560],
  ["M9", 23.640, 63.760],
  ["M9", 23.640, 66.960],
  ["M9", 23.640, 70.160],
  ["M9", 23.640, 73.360],
  ["M9", 17.976, 60.560],
  ["M9", 17.976, 63.760],
  ["M9", 17.976, 66.960],
  ["M9", 17.976, 70.160],
  ["M9", 17.976, 73.360],
  ["M9", 23.640, 110.560],
  ["M9", 23.640, 113.760],
  ["M9", 23.640, 116.960],
  ["M9", 23.640, 120.160],
  ["M9", 23.640, 123.360],
  ["M9", 17.976, 110.560],
  ["M9", 17.976, 113.760],
  ["M9", 17.976, 116.960],
  ["M9", 17.976, 120.160],
  ["M9", 17.976, 123.360],
  ["M9", 51.960, 35.560],
  ["M9", 51.960, 38.760],
  ["M9", 51.960, 41.960],
  ["M9", 51.960, 45.160],
  ["M9", 51.960, 48.360],
  ["M9", 46.296, 35.560],
  ["M9", 46.296, 38.760],
  ["M9", 46.296, 41.960],
  ["M9", 46.296, 45.160],
  ["M9", 46.296, 48.360],
  ["M9", 51.960, 85.560],
  ["M9", 51.960, 88.760],
  ["M9", 51.960, 91.960],
  ["M9", 51.960, 95.160],
  ["M9", 51.960, 98.360],
  ["M9", 46.296, 85.560],
  ["M9", 46.296, 88.760],
  ["M9", 46.296, 91.960],
  ["M9", 46.296, 95.160],
  ["M9", 46.296, 98.360],
  ["M9", 85.944, 10.560],
  ["M9", 85.944, 13.760],
  ["M9", 85.944, 16.960],
  ["M9", 85.944, 20.160],
  ["M9", 85.944, 23.360],
  ["M9", 80.280, 10.560],
  ["M9", 80.280, 13.760],
  ["M9", 80.280, 16.960],
  ["M9", 80.280, 20.160],
  ["M9", 80.280, 23.360],
  ["M9", 74.616, 10.560],
  ["M9", 74.616, 13.760],
  ["M9", 74.616, 16.960],
  ["M9", 74.616, 20.160],
  ["M9", 74.616, 23.360],
  ["M9", 85.944, 60.560],
  ["M9", 85.944, 63.760],
  ["M9", 85.944, 66.960],
  ["M9", 85.944, 70.160],
  ["M9", 85.944, 73.360],
  ["M9", 80.280, 60.560],
  ["M9", 80.280, 63.760],
  ["M9", 80.280, 66.960],
  ["M9", 80.280, 70.160],
  ["M9", 80.280, 73.360],
  ["M9", 74.616, 60.560],
  ["M9", 74.616, 63.760],
  ["M9", 74.616, 66.960],
  ["M9", 74.616, 70.160],
  ["M9", 74.616, 73.360],
  ["M9", 85.944, 110.560],
  ["M9", 85.944, 113.760],
  ["M9", 85.944, 116.960],
  ["M9", 85.944, 120.160],
  ["M9", 85.944, 123.360],
  ["M9", 80.280, 110.560],
  ["M9", 80.280, 113.760],
  ["M9", 80.280, 116.960],
  ["M9", 80.280, 120.160],
  ["M9", 80.280, 123.360],
  ["M9", 74.616, 110.560],
  ["M9", 74.616, 113.760],
  ["M9", 74.616, 116.960],
  ["M9", 74.616, 120.160],
  ["M9", 74.616, 123.360],
  ["M9", 114.264, 35.560],
  ["M9", 114.264, 38.760],
  ["M9", 114.264, 41.960],
  ["M9", 114.264, 45.160],
  ["M9", 114.264, 48.360],
  ["M9", 108.600, 35.560],
  ["M9", 108.600, 38.760],
  ["M9", 108.600, 41.960],
  ["M9", 108.600, 45.160],
  ["M9", 108.600, 48.360],
  ["M9", 114.264, 85.560],
  ["M9", 114.264, 88.760],
  ["M9", 114.264, 91.960],
  ["M9", 114.264, 95.160],
  ["M9", 114.264, 98.360],
  ["M9", 108.600, 85.560],
  ["M9", 108.600, 88.760],
  ["M9", 108.600, 91.960],
  ["M9", 108.600, 95.160],
  ["M9", 108.600, 98.360],
  ["M9", 142.584, 10.560],
  ["M9", 142.584, 13.760],
  ["M9", 142.584, 16.960],
  ["M9", 142.584, 20.160],
  ["M9", 142.584, 23.360],
  ["M9", 136.920, 10.560],
  ["M9", 136.920, 13.760],
  ["M9", 136.920, 16.960],
  ["M9", 136.920, 20.160],
  ["M9", 136.920, 23.360],
  ["M9", 142.584, 60.560],
  ["M9", 142.584, 63.760],
  ["M9", 142.584, 66.960],
  ["M9", 142.584, 70.160],
  ["M9", 142.584, 73.360],
  ["M9", 136.920, 60.560],
  ["M9", 136.920, 63.760],
  ["M9", 136.920, 66.960],
  ["M9", 136.920, 70.160],
  ["M9", 136.920, 73.360],
  ["M9", 142.584, 110.560],
  ["M9", 142.584, 113.760],
  ["M9", 142.584, 116.960],
  ["M9", 142.584, 120.160],
  ["M9", 142.584, 123.360],
  ["M9", 136.920, 110.560],
  ["M9", 136.920, 113.760],
  ["M9", 136.920, 116.960],
  ["M9", 136.920, 120.160],
  ["M9", 136.920, 123.360],
  ["M9", 176.568, 35.560],
  ["M9", 176.568, 38.760],
  ["M9", 176.568, 41.960],
  ["M9", 176.568, 45.160],
  ["M9", 176.568, 48.360],
  ["M9", 170.904, 35.560],
  ["M9", 170.904, 38.760],
  ["M9", 170.904, 41.960],
  ["M9", 170.904, 45.160],
  ["M9", 170.904, 48.360],
  ["M9", 165.240, 35.560],
  ["M9", 165.240, 38.760],
  ["M9", 165.240, 41.960],
  ["M9", 165.240, 45.160],
  ["M9", 165.240, 48.360],
  ["M9", 176.568, 85.560],
  ["M9", 176.568, 88.760],
  ["M9", 176.568, 91.960],
  ["M9", 176.568, 95.160],
  ["M9", 176.568, 98.360],
  ["M9", 170.904, 85.560],
  ["M9", 170.904, 88.760],
  ["M9", 170.904, 91.960],
  ["M9", 170.904, 95.160],
  ["M9", 170.904, 98.360],
  ["M9", 165.240, 85.560],
  ["M9", 165.240, 88.760],
  ["M9", 165.240, 91.960],
  ["M9", 165.240, 95.160],
  ["M9", 165.240, 98.360],
  ["M9", 204.888, 10.560],
  ["M9", 204.888, 13.760],
  ["M9", 204.888, 16.960],
  ["M9", 204.888, 20.160],
  ["M9", 204.888, 23.360],
  ["M9", 199.224, 10.560],
  ["M9", 199.224, 13.760],
  ["M9", 199.224, 16.960],
  ["M9", 199.224, 20.160],
  ["M9", 199.224, 23.360],
  ["M9", 193.560, 10.560],
  ["M9", 193.560, 13.760],
  ["M9", 193.560, 16.960],
  ["M9", 193.560, 20.160],
  ["M9", 193.560, 23.360],
  ["M9", 204.888, 60.560],
  ["M9", 204.888, 63.760],
  ["M9", 204.888, 66.960],
  ["M9", 204.888, 70.160],
  ["M9", 204.888, 73.360],
  ["M9", 199.224, 60.560],
  ["M9", 199.224, 63.760],
  ["M9", 199.224, 66.960],
  ["M9", 199.224, 70.160],
  ["M9", 199.224, 73.360],
  ["M9", 193.560, 60.560],
  ["M9", 193.560, 63.760],
  ["M9", 193.560, 66.960],
  ["M9", 193.560, 70.160],
  ["M9", 193.560, 73.360],
  ["M9", 204.888, 110.560],
  ["M9", 204.888, 113.760],
  ["M9", 204.888, 116.960],
  ["M9", 204.888, 120.160],
  ["M9", 204.888, 123.360],
  ["M9", 199.224, 110.560],
  ["M9", 199.224, 113.760],
  ["M9", 199.224, 116.960],
  ["M9", 199.224, 120.160],
  ["M9", 199.224, 123.360],
  ["M9", 193.560, 110.560],
  ["M9", 193.560, 113.760],
  ["M9", 193.560, 116.960],
  ["M9", 193.560, 120.160],
  ["M9", 193.560, 123.360],
  ["M9", 233.208, 35.560],
  ["M9", 233.208, 38.760],
  ["M9", 233.208, 41.960],
  ["M9", 233.208, 45.160],
  ["M9", 233.208, 48.360],
  ["M9", 227.544, 35.560],
  ["M9", 227.544, 38.760],
  ["M9", 227.544, 41.960],
  ["M9", 227.544, 45.160],
  ["M9", 227.544, 48.360],
  ["M9", 233.208, 85.560],
  ["M9", 233.208, 88.760],
  ["M9", 233.208, 91.960],
  ["M9", 233.208, 95.160],
  ["M9", 233.208, 98.360],
  ["M9", 227.544, 85.560],
  ["M9", 227.544, 88.760],
  ["M9", 227.544, 91.960],
  ["M9", 227.544, 95.160],
  ["M9", 227.544, 98.360],
  ["M9", 267.192, 10.560],
  ["M9", 267.192, 13.760],
  ["M9", 267.192, 16.960],
  ["M9", 267.192, 20.160],
  ["M9", 267.192, 23.360],
  ["M9", 261.528, 10.560],
  ["M9", 261.528, 13.760],
  ["M9", 261.528, 16.960],
  ["M9", 261.528, 20.160],
  ["M9", 261.528, 23.360],
  ["M9", 255.864, 10.560],
  ["M9", 255.864, 13.760],
  ["M9", 255.864, 16.960],
  ["M9", 255.864, 20.160],
  ["M9", 255.864, 23.360],
  ["M9", 267.192, 60.560],
  ["M9", 267.192, 63.760],
  ["M9", 267.192, 66.960],
  ["M9", 267.192, 70.160],
  ["M9", 267.192, 73.360],
  ["M9", 261.528, 60.560],
  ["M9", 261.528, 63.760],
  ["M9", 261.528, 66.960],
  ["M9", 261.528, 70.160],
  ["M9", 261.528, 73.360],
  ["M9", 255.864, 60.560],
  ["M9", 255.864, 63.760],
  ["M9", 255.864, 66.960],
  ["M9", 255.864, 70.160],
  ["M9", 255.864, 73.360],
  ["M9", 267.192, 110.560],
  ["M9", 267.192, 113.760],
  ["M9", 267.192, 116.960],
  ["M9", 267.192, 120.160],
  ["M9", 267.192, 123.360],
  ["M9", 261.528, 110.560],
  ["M9", 261.528, 113.760],
  ["M9", 261.528, 116.960],
  ["M9", 261.528, 120.160],
  ["M9", 261.528, 123.360],
  ["M9", 255.864, 110.560],
  ["M9", 255.864, 113.760],
  ["M9", 255.864, 116.960],
  ["M9", 255.864, 120.160],
  ["M9", 255.864, 123.360],
  ["M9", 295.512, 35.560],
  ["M9", 295.512, 38.760],
  ["M9", 295.512, 41.960],
  ["M9", 295.512, 45.160],
  ["M9", 295.512, 48.360],
  ["M9", 289.848, 35.560],
  ["M9", 289.848, 38.760],
  ["M9", 289.848, 41.960],
  ["M9", 289.848, 45.160],
  ["M9", 289.848, 48.360],
  ["M9", 284.184, 35.560],
  ["M9", 284.184, 38.760],
  ["M9", 284.184, 41.960],
  ["M9", 284.184, 45.160],
  ["M9", 284.184, 48.360],
  ["M9", 295.512, 85.560],
  ["M9", 295.512, 88.760],
  ["M9", 295.512, 91.960],
  ["M9", 295.512, 95.160],
  ["M9", 295.512, 98.360],
  ["M9", 289.848, 85.560],
  ["M9", 289.848, 88.760],
  ["M9", 289.848, 91.960],
  ["M9", 289.848, 95.160],
  ["M9", 289.848, 98.360],
  ["M9", 284.184, 85.560],
  ["M9", 284.184, 88.760],
  ["M9", 284.184, 91.960],
  ["M9", 284.184, 95.160],
  ["M9", 284.184, 98.360],
  ["M9", 323.832, 10.560],
  ["M9", 323.832, 13.760],
  ["M9", 323.832, 16.960],
  ["M9", 323.832, 20.160],
  ["M9", 323.832, 23.360],
  ["M9", 318.168, 10.560],
  ["M9", 318.168, 13.760],
  ["M9", 318.168, 16.960],
  ["M9", 318.168, 20.160],
  ["M9", 318.168, 23.360],
  ["M9", 323.832, 60.560],
  ["M9", 323.832, 63.760],
  ["M9", 323.832, 66.960],
  ["M9", 323.832, 70.160],
  ["M9", 323.832, 73.360],
  ["M9", 318.168, 60.560],
  ["M9", 318.168, 63.760],
  ["M9", 318.168, 66.960],
  ["M9", 318.168, 70.160],
  ["M9", 318.168, 73.360],
  ["M9", 323.832, 110.560],
  ["M9", 323.832, 113.760],
  ["M9", 323.832, 116.960],
  ["M9", 323.832, 120.160],
  ["M9", 323.832, 123.360],
  ["M9", 318.168, 110.560],
  ["M9", 318.168, 113.760],
  ["M9", 318.168, 116.960],
  ["M9", 318.168, 120.160],
  ["M9", 318.168, 123.360],
  ["M9", 352.152, 35.560],
  ["M9", 352.152, 38.760],
  ["M9", 352.152, 41.960],
  ["M9", 352.152, 45.160],
  ["M9", 352.152, 48.360],
  ["M9", 346.488, 35.560],
  ["M9", 346.488, 38.760],
  ["M9", 346.488, 41.960],
  ["M9", 346.488, 45.160],
  ["M9", 346.488, 48.360],
  ["M9", 352.152, 85.560],
  ["M9", 352.152, 88.760],
  ["M9", 352.152, 91.960],
  ["M9", 352.152, 95.160],
  ["M9", 352.152, 98.360],
  ["M9", 346.488, 85.560],
  ["M9", 346.488, 88.760],
  ["M9", 346.488, 91.960],
  ["M9", 346.488, 95.160],
  ["M9", 346.488, 98.360],
  ["M9", 386.136, 10.560],
  ["M9", 386.136, 13.760],
  ["M9", 386.136, 16.960],
  ["M9", 386.136, 20.160],
  ["M9", 386.136, 23.360],
  ["M9", 380.472, 10.560],
  ["M9", 380.472, 13.760],
  ["M9", 380.472, 16.960],
  ["M9", 380.472, 20.160],
  ["M9", 380.472, 23.360],
  ["M9", 374.808, 10.560],
  ["M9", 374.808, 13.760],
  ["M9", 374.808, 16.960],
  ["M9", 374.808, 20.160],
  ["M9", 374.808, 23.360],
  ["M9", 386.136, 60.560],
  ["M9", 386.136, 63.760],
  ["M9", 386.136, 66.960],
  ["M9", 386.136, 70.160],
  ["M9", 386.136, 73.360],
  ["M9", 380.472, 60.560],
  ["M9", 380.472, 63.760],
  ["M9", 380.472, 66.960],
  ["M9", 380.472, 70.160],
  ["M9", 380.472, 73.360],
  ["M9", 374.808, 60.560],
  ["M9", 374.808, 63.760],
  ["M9", 374.808, 66.960],
  ["M9", 374.808, 70.160],
  ["M9", 374.808, 73.360],
  ["M9", 386.136, 110.560],
  ["M9", 386.136, 113.760],
  ["M9", 386.136, 116.960],
  ["M9", 386.136, 120.160],
  ["M9", 386.136, 123.360],
  ["M9", 380.472, 110.560],
  ["M9", 380.472, 113.760],
  ["M9", 380.472, 116.960],
  ["M9", 380.472, 120.160],
  ["M9", 380.472, 123.360],
  ["M9", 374.808, 110.560],
  ["M9", 374.808, 113.760],
  ["M9", 374.808, 116.960],
  ["M9", 374.808, 120.160],
  ["M9", 374.808, 123.360],
  ["M9", 414.456, 35.560],
  ["M9", 414.456, 38.760],
  ["M9", 414.456, 41.960],
  ["M9", 414.456, 45.160],
  ["M9", 414.456, 48.360],
  ["M9", 408.792, 35.560],
  ["M9", 408.792, 38.760],
  ["M9", 408.792, 41.960],
  ["M9", 408.792, 45.160],
  ["M9", 408.792, 48.360],
  ["M9", 414.456, 85.560],
  ["M9", 414.456, 88.760],
  ["M9", 414.456, 91.960],
  ["M9", 414.456, 95.160],
  ["M9", 414.456, 98.360],
  ["M9", 408.792, 85.560],
  ["M9", 408.792, 88.760],
  ["M9", 408.792, 91.960],
  ["M9", 408.792, 95.160],
  ["M9", 408.792, 98.360],
  ["M9", 442.776, 10.560],
  ["M9", 442.776, 13.760],
  ["M9", 442.776, 16.960],
  ["M9", 442.776, 20.160],
  ["M9", 442.776, 23.360],
  ["M9", 437.112, 10.560],
  ["M9", 437.112, 13.760],
  ["M9", 437.112, 16.960],
  ["M9", 437.112, 20.160],
  ["M9", 437.112, 23.360],
  ["M9", 442.776, 60.560],
  ["M9", 442.776, 63.760],
  ["M9", 442.776, 66.960],
  ["M9", 442.776, 70.160],
  ["M9", 442.776, 73.360],
  ["M9", 437.112, 60.560],
  ["M9", 437.112, 63.760],
  ["M9", 437.112, 66.960],
  ["M9", 437.112, 70.160],
  ["M9", 437.112, 73.360],
  ["M9", 442.776, 110.560],
  ["M9", 442.776, 113.760],
  ["M9", 442.776, 116.960],
  ["M9", 442.776, 120.160],
  ["M9", 442.776, 123.360],
  ["M9", 437.112, 110.560],
  ["M9", 437.112, 113.760],
  ["M9", 437.112, 116.960],
  ["M9", 437.112, 120.160],
  ["M9", 437.112, 123.360],
  ["M9", 476.760, 35.560],
  ["M9", 476.760, 38.760],
  ["M9", 476.760, 41.960],
  ["M9", 476.760, 45.160],
  ["M9", 476.760, 48.360],
  ["M9", 471.096, 35.560],
  ["M9", 471.096, 38.760],
  ["M9", 471.096, 41.960],
  ["M9", 471.096, 45.160],
  ["M9", 471.096, 48.360],
  ["M9", 465.432, 35.560],
  ["M9", 465.432, 38.760],
  ["M9", 465.432, 41.960],
  ["M9", 465.432, 45.160],
  ["M9", 465.432, 48.360],
  ["M9", 476.760, 85.560],
  ["M9", 476.760, 88.760],
  ["M9", 476.760, 91.960],
  ["M9", 476.760, 95.160],
  ["M9", 476.760, 98.360],
  ["M9", 471.096, 85.560],
  ["M9", 471.096, 88.760],
  ["M9", 471.096, 91.960],
  ["M9", 471.096, 95.160],
  ["M9", 471.096, 98.360],
  ["M9", 465.432, 85.560],
  ["M9", 465.432, 88.760],
  ["M9", 465.432, 91.960],
  ["M9", 465.432, 95.160],
  ["M9", 465.432, 98.360],
  ["M9", 505.080, 10.560],
  ["M9", 505.080, 13.760],
  ["M9", 505.080, 16.960],
  ["M9", 505.080, 20.160],
  ["M9", 505.080, 23.360],
  ["M9", 499.416, 10.560],
  ["M9", 499.416, 13.760],
  ["M9", 499.416, 16.960],
  ["M9", 499.416, 20.160],
  ["M9", 499.416, 23.360],
  ["M9", 493.752, 10.560],
  ["M9", 493.752, 13.760],
  ["M9", 493.752, 16.960],
  ["M9", 493.752, 20.160],
  ["M9", 493.752, 23.360],
  ["M9", 505.080, 60.560],
  ["M9", 505.080, 63.760],
  ["M9", 505.080, 66.960],
  ["M9", 505.080, 70.160],
  ["M9", 505.080, 73.360],
  ["M9", 499.416, 60.560],
  ["M9", 499.416, 63.760],
  ["M9", 499.416, 66.960],
  ["M9", 499.416, 70.160],
  ["M9", 499.416, 73.360],
  ["M9", 493.752, 60.560],
  ["M9", 493.752, 63.760],
  ["M9", 493.752, 66.960],
  ["M9", 493.752, 70.160],
  ["M9", 493.752, 73.360],
  ["M9", 505.080, 110.560],
  ["M9", 505.080, 113.760],
  ["M9", 505.080, 116.960],
  ["M9", 505.080, 120.160],
  ["M9", 505.080, 123.360],
  ["M9", 499.416, 110.560],
  ["M9", 499.416, 113.760],
  ["M9", 499.416, 116.960],
  ["M9", 499.416, 120.160],
  ["M9", 499.416, 123.360],
  ["M9", 493.752, 110.560],
  ["M9", 493.752, 113.760],
  ["M9", 493.752, 116.960],
  ["M9", 493.752, 120.160],
  ["M9", 493.752, 123.360],
  ["M9", 533.400, 35.560],
  ["M9", 533.400, 38.760],
  ["M9", 533.400, 41.960],
  ["M9", 533.400, 45.160],
  ["M9", 533.400, 48.360],
  ["M9", 527.736, 35.560],
  ["M9", 527.736, 38.760],
  ["M9", 527.736, 41.960],
  ["M9", 527.736, 45.160],
  ["M9", 527.736, 48.360],
  ["M9", 533.400, 85.560],
  ["M9", 533.400, 88.760],
  ["M9", 533.400, 91.960],
  ["M9", 533.400, 95.160],
  ["M9", 533.400, 98.360],
  ["M9", 527.736, 85.560],
  ["M9", 527.736, 88.760],
  ["M9", 527.736, 91.960],
  ["M9", 527.736, 95.160],
  ["M9", 527.736, 98.360],
  ["M9", 567.384, 10.560],
  ["M9", 567.384, 13.760],
  ["M9", 567.384, 16.960],
  ["M9", 567.384, 20.160],
  ["M9", 567.384, 23.360],
  ["M9", 561.720, 10.560],
  ["M9", 561.720, 13.760],
  ["M9", 561.720, 16.960],
  ["M9", 561.720, 20.160],
  ["M9", 561.720, 23.360],
  ["M9", 556.056, 10.560],
  ["M9", 556.056, 13.760],
  ["M9", 556.056, 16.960],
  ["M9", 556.056, 20.160],
  ["M9", 556.056, 23.360],
  ["M9", 567.384, 60.560],
  ["M9", 567.384, 63.760],
  ["M9", 567.384, 66.960],
  ["M9", 567.384, 70.160],
  ["M9", 567.384, 73.360],
  ["M9", 561.720, 60.560],
  ["M9", 561.720, 63.760],
  ["M9", 561.720, 66.960],
  ["M9", 561.720, 70.160],
  ["M9", 561.720, 73.360],
  ["M9", 556.056, 60.560],
  ["M9", 556.056, 63.760],
  ["M9", 556.056, 66.960],
  ["M9", 556.056, 70.160],
  ["M9", 556.056, 73.360],
  ["M9", 567.384, 110.560],
  ["M9", 567.384, 113.760],
  ["M9", 567.384, 116.960],
  ["M9", 567.384, 120.160],
  ["M9", 567.384, 123.360],
  ["M9", 561.720, 110.560],
  ["M9", 561.720, 113.760],
  ["M9", 561.720, 116.960],
  ["M9", 561.720, 120.160],
  ["M9", 561.720, 123.360],
  ["M9", 556.056, 110.560],
  ["M9", 556.056, 113.760],
  ["M9", 556.056, 116.960],
  ["M9", 556.056, 120.160],
  ["M9", 556.056, 123.360],
  ["M9", 595.704, 35.560],
  ["M9", 595.704, 38.760],
  ["M9", 595.704, 41.960],
  ["M9", 595.704, 45.160],
  ["M9", 595.704, 48.360],
  ["M9", 590.040, 35.560],
  ["M9", 590.040, 38.760],
  ["M9", 590.040, 41.960],
  ["M9", 590.040, 45.160],
  ["M9", 590.040, 48.360],
  ["M9", 584.376, 35.560],
  ["M9", 584.376, 38.760],
  ["M9", 584.376, 41.960],
  ["M9", 584.376, 45.160],
  ["M9", 584.376, 48.360],
  ["M9", 595.704, 85.560],
  ["M9", 595.704, 88.760],
  ["M9", 595.704, 91.960],
  ["M9", 595.704, 95.160],
  ["M9", 595.704, 98.360],
  ["M9", 590.040, 85.560],
  ["M9", 590.040, 88.760],
  ["M9", 590.040, 91.960],
  ["M9", 590.040, 95.160],
  ["M9", 590.040, 98.360],
  ["M9", 584.376, 85.560],
  ["M9", 584.376, 88.760],
  ["M9", 584.376, 91.960],
  ["M9", 584.376, 95.160],
  ["M9", 584.376, 98.360],
]
sources.VSS = [
  ["M9", 26.472, 35.560],
  ["M9", 26.472, 38.760],
  ["M9", 26.472, 41.960],
  ["M9", 26.472, 45.160],
  ["M9", 26.472, 48.360],
  ["M9", 20.808, 35.560],
  ["M9", 20.808, 38.760],
  ["M9", 20.808, 41.960],
  ["M9", 20.808, 45.160],
  ["M9", 20.808, 48.360],
  ["M9", 15.144, 35.560],
  ["M9", 15.144, 38.760],
  ["M9", 15.144, 41.960],
  ["M9", 15.144, 45.160],
  ["M9", 15.144, 48.360],
  ["M9", 26.472, 85.560],
  ["M9", 26.472, 88.760],
  ["M9", 26.472, 91.960],
  ["M9", 26.472, 95.160],
  ["M9", 26.472, 98.360],
  ["M9", 20.808, 85.560],
  ["M9", 20.808, 88.760],
  ["M9", 20.808, 91.960],
  ["M9", 20.808, 95.160],
  ["M9", 20.808, 98.360],
  ["M9", 15.144, 85.560],
  ["M9", 15.144, 88.760],
  ["M9", 15.144, 91.960],
  ["M9", 15.144, 95.160],
  ["M9", 15.144, 98.360],
  ["M9", 54.792, 10.560],
  ["M9", 54.792, 13.760],
  ["M9", 54.792, 16.960],
  ["M9", 54.792, 20.160],
  ["M9", 54.792, 23.360],
  ["M9", 49.128, 10.560],
  ["M9", 49.128, 13.760],
  ["M9", 49.128, 16.960],
  ["M9", 49.128, 20.160],
  ["M9", 49.128, 23.360],
  ["M9", 43.464, 10.560],
  ["M9", 43.464, 13.760],
  ["M9", 43.464, 16.960],
  ["M9", 43.464, 20.160],
  ["M9", 43.464, 23.360],
  ["M9", 54.792, 60.560],
  ["M9", 54.792, 63.760],
  ["M9", 54.792, 66.960],
  ["M9", 54.792, 70.160],
  ["M9", 54.792, 73.360],
  ["M9", 49.128, 60.560],
  ["M9", 49.128, 63.760],
  ["M9", 49.128, 66.960],
  ["M9", 49.128, 70.160],
  ["M9", 49.128, 73.360],
  ["M9", 43.464, 60.560],
  ["M9", 43.464, 63.760],
  ["M9", 43.464, 66.960],
  ["M9", 43.464, 70.160],
  ["M9", 43.464, 73.360],
  ["M9", 54.792, 110.560],
  ["M9", 54.792, 113.760],
  ["M9", 54.792, 116.960],
  ["M9", 54.792, 120.160],
  ["M9", 54.792, 123.360],
  ["M9", 49.128, 110.560],
  ["M9", 49.128, 113.760],
  ["M9", 49.128, 116.960],
  ["M9", 49.128, 120.160],
  ["M9", 49.128, 123.360],
  ["M9", 43.464, 110.560],
  ["M9", 43.464, 113.760],
  ["M9", 43.464, 116.960],
  ["M9", 43.464, 120.160],
  ["M9", 43.464, 123.360],
  ["M9", 83.112, 35.560],
  ["M9", 83.112, 38.760],
  ["M9", 83.112, 41.960],
  ["M9", 83.112, 45.160],
  ["M9", 83.112, 48.360],
  ["M9", 77.448, 35.560],
  ["M9", 77.448, 38.760],
  ["M9", 77.448, 41.960],
  ["M9", 77.448, 45.160],
  ["M9", 77.448, 48.360],
  ["M9", 83.112, 85.560],
  ["M9", 83.112, 88.760],
  ["M9", 83.112, 91.960],
  ["M9", 83.112, 95.160],
  ["M9", 83.112, 98.360],
  ["M9", 77.448, 85.560],
  ["M9", 77.448, 88.760],
  ["M9", 77.448, 91.960],
  ["M9", 77.448, 95.160],
  ["M9", 77.448, 98.360],
  ["M9", 117.096, 10.560],
  ["M9", 117.096, 13.760],
  ["M9", 117.096, 16.960],
  ["M9", 117.096, 20.160],
  ["M9", 117.096, 23.360],
  ["M9", 111.432, 10.560],
  ["M9", 111.432, 13.760],
  ["M9", 111.432, 16.960],
  ["M9", 111.432, 20.160],
  ["M9", 111.432, 23.360],
  ["M9", 105.768, 10.560],
  ["M9", 105.768, 13.760],
  ["M9", 105.768, 16.960],
  ["M9", 105.768, 20.160],
  ["M9", 105.768, 23.360],
  ["M9", 117.096, 60.560],
  ["M9", 117.096, 63.760],
  ["M9", 117.096, 66.960],
  ["M9", 117.096, 70.160],
  ["M9", 117.096, 73.360],
  ["M9", 111.432, 60.560],
  ["M9", 111.432, 63.760],
  ["M9", 111.432, 66.960],
  ["M9", 111.432, 70.160],
  ["M9", 111.432, 73.360],
  ["M9", 105.768, 60.560],
  ["M9", 105.768, 63.760],
  ["M9", 105.768, 66.960],
  ["M9", 105.768, 70.160],
  ["M9", 105.768, 73.360],
  ["M9", 117.096, 110.560],
  ["M9", 117.096, 113.760],
  ["M9", 117.096, 116.960],
  ["M9", 117.096, 120.160],
  ["M9", 117.096, 123.360],
  ["M9", 111.432, 110.560],
  ["M9", 111.432, 113.760],
  ["M9", 111.432, 116.960],
  ["M9", 111.432, 120.160],
  ["M9", 111.432, 123.360],
  ["M9", 105.768, 110.560],
  ["M9", 105.768, 113.760],
  ["M9", 105.768, 116.960],
  ["M9", 105.768, 120.160],
  ["M9", 105.768, 123.360],
  ["M9", 145.416, 35.560],
  ["M9", 145.416, 38.760],
  ["M9", 145.416, 41.960],
  ["M9", 145.416, 45.160],
  ["M9", 145.416, 48.360],
  ["M9", 139.752, 35.560],
  ["M9", 139.752, 38.760],
  ["M9", 139.752, 41.960],
  ["M9", 139.752, 45.160],
  ["M9", 139.752, 48.360],
  ["M9", 134.088, 35.560],
  ["M9", 134.088, 38.760],
  ["M9", 134.088, 41.960],
  ["M9", 134.088, 45.160],
  ["M9", 134.088, 48.360],
  ["M9", 145.416, 85.560],
  ["M9", 145.416, 88.760],
  ["M9", 145.416, 91.960],
  ["M9", 145.416, 95.160],
  ["M9", 145.416, 98.360],
  ["M9", 139.752, 85.560],
  ["M9", 139.752, 88.760],
  ["M9", 139.752, 91.960],
  ["M9", 139.752, 95.160],
  ["M9", 139.752, 98.360],
  ["M9", 134.088, 85.560],
  ["M9", 134.088, 88.760],
  ["M9", 134.088, 91.960],
  ["M9", 134.088, 95.160],
  ["M9", 134.088, 98.360],
  ["M9", 173.736, 10.560],
  ["M9", 173.736, 13.760],
  ["M9", 173.736, 16.960],
  ["M9", 173.736, 20.160],
  ["M9", 173.736, 23.360],
  ["M9", 168.072, 10.560],
  ["M9", 168.072, 13.760],
  ["M9", 168.072, 16.960],
  ["M9", 168.072, 20.160],
  ["M9", 168.072, 23.360],
  ["M9", 173.736, 60.560],
  ["M9", 173.736, 63.760],
  ["M9", 173.736, 66.960],
  ["M9", 173.736, 70.160],
  ["M9", 173.736, 73.360],
  ["M9", 168.072, 60.560],
  ["M9", 168.072, 63.760],
  ["M9", 168.072, 66.960],
  ["M9", 168.072, 70.160],
  ["M9", 168.072, 73.360],
  ["M9", 173.736, 110.560],
  ["M9", 173.736, 113.760],
  ["M9", 173.736, 116.960],
  ["M9", 173.736, 120.160],
  ["M9", 173.736, 123.360],
  ["M9", 168.072, 110.560],
  ["M9", 168.072, 113.760],
  ["M9", 168.072, 116.960],
  ["M9", 168.072, 120.160],
  ["M9", 168.072, 123.360],
  ["M9", 202.056, 35.560],
  ["M9", 202.056, 38.760],
  ["M9", 202.056, 41.960],
  ["M9", 202.056, 45.160],
  ["M9", 202.056, 48.360],
  ["M9", 196.392, 35.560],
  ["M9", 196.392, 38.760],
  ["M9", 196.392, 41.960],
  ["M9", 196.392, 45.160],
  ["M9", 196.392, 48.360],
  ["M9", 202.056, 85.560],
  ["M9", 202.056, 88.760],
  ["M9", 202.056, 91.960],
  ["M9", 202.056, 95.160],
  ["M9", 202.056, 98.360],
  ["M9", 196.392, 85.560],
  ["M9", 196.392, 88.760],
  ["M9", 196.392, 91.960],
  ["M9", 196.392, 95.160],
  ["M9", 196.392, 98.360],
  ["M9", 236.040, 10.560],
  ["M9", 236.040, 13.760],
  ["M9", 236.040, 16.960],
  ["M9", 236.040, 20.160],
  ["M9", 236.040, 23.360],
  ["M9", 230.376, 10.560],
  ["M9", 230.376, 13.760],
  ["M9", 230.376, 16.960],
  ["M9", 230.376, 20.160],
  ["M9", 230.376, 23.360],
  ["M9", 224.712, 10.560],
  ["M9", 224.712, 13.760],
  ["M9", 224.712, 16.960],
  ["M9", 224.712, 20.160],
  ["M9", 224.712, 23.360],
  ["M9", 236.040, 60.560],
  ["M9", 236.040, 63.760],
  ["M9", 236.040, 66.960],
  ["M9", 236.040, 70.160],
  ["M9", 236.040, 73.360],
  ["M9", 230.376, 60.560],
  ["M9", 230.376, 63.760],
  ["M9", 230.376, 66.960],
  ["M9", 230.376, 70.160],
  ["M9", 230.376, 73.360],
  ["M9", 224.712, 60.560],
  ["M9", 224.712, 63.760],
  ["M9", 224.712, 66.960],
  ["M9", 224.712, 70.160],
  ["M9", 224.712, 73.360],
  ["M9", 236.040, 110.560],
  ["M9", 236.040, 113.760],
  ["M9", 236.040, 116.960],
  ["M9", 236.040, 120.160],
  ["M9", 236.040, 123.360],
  ["M9", 230.376, 110.560],
  ["M9", 230.376, 113.760],
  ["M9", 230.376, 116.960],
  ["M9", 230.376, 120.160],
  ["M9", 230.376, 123.360],
  ["M9", 224.712, 110.560],
  ["M9", 224.712, 113.760],
  ["M9", 224.712, 116.960],
  ["M9", 224.712, 120.160],
  ["M9", 224.712, 123.360],
  ["M9", 264.360, 35.560],
  ["M9", 264.360, 38.760],
  ["M9", 264.360, 41.960],
  ["M9", 264.360, 45.160],
  ["M9", 264.360, 48.360],
  ["M9", 258.696, 35.560],
  ["M9", 258.696, 38.760],
  ["M9", 258.696, 41.960],
  ["M9", 258.696, 45.160],
  ["M9", 258.696, 48.360],
  ["M9", 264.360, 85.560],
  ["M9", 264.360, 88.760],
  ["M9", 264.360, 91.960],
  ["M9", 264.360, 95.160],
  ["M9", 264.360, 98.360],
  ["M9", 258.696, 85.560],
  ["M9", 258.696, 88.760],
  ["M9", 258.696, 91.960],
  ["M9", 258.696, 95.160],
  ["M9", 258.696, 98.360],
  ["M9", 292.680, 10.560],
  ["M9", 292.680, 13.760],
  ["M9", 292.680, 16.960],
  ["M9", 292.680, 20.160],
  ["M9", 292.680, 23.360],
  ["M9", 287.016, 10.560],
  ["M9", 287.016, 13.760],
  ["M9", 287.016, 16.960],
  ["M9", 287.016, 20.160],
  ["M9", 287.016, 23.360],
  ["M9", 292.680, 60.560],
  ["M9", 292.680, 63.760],
  ["M9", 292.680, 66.960],
  ["M9", 292.680, 70.160],
  ["M9", 292.680, 73.360],
  ["M9", 287.016, 60.560],
  ["M9", 287.016, 63.760],
  ["M9", 287.016, 66.960],
  ["M9", 287.016, 70.160],
  ["M9", 287.016, 73.360],
  ["M9", 292.680, 110.560],
  ["M9", 292.680, 113.760],
  ["M9", 292.680, 116.960],
  ["M9", 292.680, 120.160],
  ["M9", 292.680, 123.360],
  ["M9", 287.016, 110.560],
  ["M9", 287.016, 113.760],
  ["M9", 287.016, 116.960],
  ["M9", 287.016, 120.160],
  ["M9", 287.016, 123.360],
  ["M9", 326.664, 35.560],
  ["M9", 326.664, 38.760],
  ["M9", 326.664, 41.960],
  ["M9", 326.664, 45.160],
  ["M9", 326.664, 48.360],
  ["M9", 321.000, 35.560],
  ["M9", 321.000, 38.760],
  ["M9", 321.000, 41.960],
  ["M9", 321.000, 45.160],
  ["M9", 321.000, 48.360],
  ["M9", 315.336, 35.560],
  ["M9", 315.336, 38.760],
  ["M9", 315.336, 41.960],
  ["M9", 315.336, 45.160],
  ["M9", 315.336, 48.360],
  ["M9", 326.664, 85.560],
  ["M9", 326.664, 88.760],
  ["M9", 326.664, 91.960],
  ["M9", 326.664, 95.160],
  ["M9", 326.664, 98.360],
  ["M9", 321.000, 85.560],
  ["M9", 321.000, 88.760],
  ["M9", 321.000, 91.960],
  ["M9", 321.000, 95.160],
  ["M9", 321.000, 98.360],
  ["M9", 315.336, 85.560],
  ["M9", 315.336, 88.760],
  ["M9", 315.336, 91.960],
  ["M9", 315.336, 95.160],
  ["M9", 315.336, 98.360],
  ["M9", 354.984, 10.560],
  ["M9", 354.984, 13.760],
  ["M9", 354.984, 16.960],
  ["M9", 354.984, 20.160],
  ["M9", 354.984, 23.360],
  ["M9", 349.320, 10.560],
  ["M9", 349.320, 13.760],
  ["M9", 349.320, 16.960],
  ["M9", 349.320, 20.160],
  ["M9", 349.320, 23.360],
  ["M9", 343.656, 10.560],
  ["M9", 343.656, 13.760],
  ["M9", 343.656, 16.960],
  ["M9", 343.656, 20.160],
  ["M9", 343.656, 23.360],
  ["M9", 354.984, 60.560],
  ["M9", 354.984, 63.760],
  ["M9", 354.984, 66.960],
  ["M9", 354.984, 70.160],
  ["M9", 354.984, 73.360],
  ["M9", 349.320, 60.560],
  ["M9", 349.320, 63.760],
  ["M9", 349.320, 66.960],
  ["M9", 349.320, 70.160],
  ["M9", 349.320, 73.360],
  ["M9", 343.656, 60.560],
  ["M9", 343.656, 63.760],
  ["M9", 343.656, 66.960],
  ["M9", 343.656, 70.160],
  ["M9", 343.656, 73.360],
  ["M9", 354.984, 110.560],
  ["M9", 354.984, 113.760],
  ["M9", 354.984, 116.960],
  ["M9", 354.984, 120.160],
  ["M9", 354.984, 123.360],
  ["M9", 349.320, 110.560],
  ["M9", 349.320, 113.760],
  ["M9", 349.320, 116.960],
  ["M9", 349.320, 120.160],
  ["M9", 349.320, 123.360],
  ["M9", 343.656, 110.560],
  ["M9", 343.656, 113.760],
  ["M9", 343.656, 116.960],
  ["M9", 343.656, 120.160],
  ["M9", 343.656, 123.360],
  ["M9", 383.304, 35.560],
  ["M9", 383.304, 38.760],
  ["M9", 383.304, 41.960],
  ["M9", 383.304, 45.160],
  ["M9", 383.304, 48.360],
  ["M9", 377.640, 35.560],
  ["M9", 377.640, 38.760],
  ["M9", 377.640, 41.960],
  ["M9", 377.640, 45.160],
  ["M9", 377.640, 48.360],
  ["M9", 383.304, 85.560],
  ["M9", 383.304, 88.760],
  ["M9", 383.304, 91.960],
  ["M9", 383.304, 95.160],
  ["M9", 383.304, 98.360],
  ["M9", 377.640, 85.560],
  ["M9", 377.640, 88.760],
  ["M9", 377.640, 91.960],
  ["M9", 377.640, 95.160],
  ["M9", 377.640, 98.360],
  ["M9", 417.288, 10.560],
  ["M9", 417.288, 13.760],
  ["M9", 417.288, 16.960],
  ["M9", 417.288, 20.160],
  ["M9", 417.288, 23.360],
  ["M9", 411.624, 10.560],
  ["M9", 411.624, 13.760],
  ["M9", 411.624, 16.960],
  ["M9", 411.624, 20.160],
  ["M9", 411.624, 23.360],
  ["M9", 405.960, 10.560],
  ["M9", 405.960, 13.760],
  ["M9", 405.960, 16.960],
  ["M9", 405.960, 20.160],
  ["M9", 405.960, 23.360],
  ["M9", 417.288, 60.560],
  ["M9", 417.288, 63.760],
  ["M9", 417.288, 66.960],
  ["M9", 417.288, 70.160],
  ["M9", 417.288, 73.360],
  ["M9", 411.624, 60.560],
  ["M9", 411.624, 63.760],
  ["M9", 411.624, 66.960],
  ["M9", 411.624, 70.160],
  ["M9", 411.624, 73.360],
  ["M9", 405.960, 60.560],
  ["M9", 405.960, 63.760],
  ["M9", 405.960, 66.960],
  ["M9", 405.960, 70.160],
  ["M9", 405.960, 73.360],
  ["M9", 417.288, 110.560],
  ["M9", 417.288, 113.760],
  ["M9", 417.288, 116.960],
  ["M9", 417.288, 120.160],
  ["M9", 417.288, 123.360],
  ["M9", 411.624, 110.560],
  ["M9", 411.624, 113.760],
  ["M9", 411.624, 116.960],
  ["M9", 411.624, 120.160],
  ["M9", 411.624, 123.360],
  ["M9", 405.960, 110.560],
  ["M9", 405.960, 113.760],
  ["M9", 405.960, 116.960],
  ["M9", 405.960, 120.160],
  ["M9", 405.960, 123.360],
  ["M9", 445.608, 35.560],
  ["M9", 445.608, 38.760],
  ["M9", 445.608, 41.960],
  ["M9", 445.608, 45.160],
  ["M9", 445.608, 48.360],
  ["M9", 439.944, 35.560],
  ["M9", 439.944, 38.760],
  ["M9", 439.944, 41.960],
  ["M9", 439.944, 45.160],
  ["M9", 439.944, 48.360],
  ["M9", 434.280, 35.560],
  ["M9", 434.280, 38.760],
  ["M9", 434.280, 41.960],
  ["M9", 434.280, 45.160],
  ["M9", 434.280, 48.360],
  ["M9", 445.608, 85.560],
  ["M9", 445.608, 88.760],
  ["M9", 445.608, 91.960],
  ["M9", 445.608, 95.160],
  ["M9", 445.608, 98.360],
  ["M9", 439.944, 85.560],
  ["M9", 439.944, 88.760],
  ["M9", 439.944, 91.960],
  ["M9", 439.944, 95.160],
  ["M9", 439.944, 98.360],
  ["M9", 434.280, 85.560],
  ["M9", 434.280, 88.760],
  ["M9", 434.280, 91.960],
  ["M9", 434.280, 95.160],
  ["M9", 434.280, 98.360],
  ["M9", 473.928, 10.560],
  ["M9", 473.928, 13.760],
  ["M9", 473.928, 16.960],
  ["M9", 473.928, 20.160],
  ["M9", 473.928, 23.360],
  ["M9", 468.264, 10.560],
  ["M9", 468.264, 13.760],
  ["M9", 468.264, 16.960],
  ["M9", 468.264, 20.160],
  ["M9", 468.264, 23.360],
  ["M9", 473.928, 60.560],
  ["M9", 473.928, 63.760],
  ["M9", 473.928, 66.960],
  ["M9", 473.928, 70.160],
  ["M9", 473.928, 73.360],
  ["M9", 468.264, 60.560],
  ["M9", 468.264, 63.760],
  ["M9", 468.264, 66.960],
  ["M9", 468.264, 70.160],
  ["M9", 468.264, 73.360],
  ["M9", 473.928, 110.560],
  ["M9", 473.928, 113.760],
  ["M9", 473.928, 116.960],
  ["M9", 473.928, 120.160],
  ["M9", 473.928, 123.360],
  ["M9", 468.264, 110.560],
  ["M9", 468.264, 113.760],
  ["M9", 468.264, 116.960],
  ["M9", 468.264, 120.160],
  ["M9", 468.264, 123.360],
  ["M9", 502.248, 35.560],
  ["M9", 502.248, 38.760],
  ["M9", 502.248, 41.960],
  ["M9", 502.248, 45.160],
  ["M9", 502.248, 48.360],
  ["M9", 496.584, 35.560],
  ["M9", 496.584, 38.760],
  ["M9", 496.584, 41.960],
  ["M9", 496.584, 45.160],
  ["M9", 496.584, 48.360],
  ["M9", 502.248, 85.560],
  ["M9", 502.248, 88.760],
  ["M9", 502.248, 91.960],
  ["M9", 502.248, 95.160],
  ["M9", 502.248, 98.360],
  ["M9", 496.584, 85.560],
  ["M9", 496.584, 88.760],
  ["M9", 496.584, 91.960],
  ["M9", 496.584, 95.160],
  ["M9", 496.584, 98.360],
  ["M9", 536.232, 10.560],
  ["M9", 536.232, 13.760],
  ["M9", 536.232, 16.960],
  ["M9", 536.232, 20.160],
  ["M9", 536.232, 23.360],
  ["M9", 530.568, 10.560],
  ["M9", 530.568, 13.760],
  ["M9", 530.568, 16.960],
  ["M9", 530.568, 20.160],
  ["M9", 530.568, 23.360],
  ["M9", 524.904, 10.560],
  ["M9", 524.904, 13.760],
  ["M9", 524.904, 16.960],
  ["M9", 524.904, 20.160],
  ["M9", 524.904, 23.360],
  ["M9", 536.232, 60.560],
  ["M9", 536.232, 63.760],
  ["M9", 536.232, 66.960],
  ["M9", 536.232, 70.160],
  ["M9", 536.232, 73.360],
  ["M9", 530.568, 60.560],
  ["M9", 530.568, 63.760],
  ["M9", 530.568, 66.960],
  ["M9", 530.568, 70.160],
  ["M9", 530.568, 73.360],
  ["M9", 524.904, 60.560],
  ["M9", 524.904, 63.760],
  ["M9", 524.904, 66.960],
  ["M9", 524.904, 70.160],
  ["M9", 524.904, 73.360],
  ["M9", 536.232, 110.560],
  ["M9", 536.232, 113.760],
  ["M9", 536.232, 116.960],
  ["M9", 536.232, 120.160],
  ["M9", 536.232, 123.360],
  ["M9", 530.568, 110.560],
  ["M9", 530.568, 113.760],
  ["M9", 530.568, 116.960],
  ["M9", 530.568, 120.160],
  ["M9", 530.568, 123.360],
  ["M9", 524.904, 110.560],
  ["M9", 524.904, 113.760],
  ["M9", 524.904, 116.960],
  ["M9", 524.904, 120.160],
  ["M9", 524.904, 123.360],
  ["M9", 564.552, 35.560],
  ["M9", 564.552, 38.760],
  ["M9", 564.552, 41.960],
  ["M9", 564.552, 45.160],
  ["M9", 564.552, 48.360],
  ["M9", 558.888, 35.560],
  ["M9", 558.888, 38.760],
  ["M9", 558.888, 41.960],
  ["M9", 558.888, 45.160],
  ["M9", 558.888, 48.360],
  ["M9", 553.224, 35.560],
  ["M9", 553.224, 38.760],
  ["M9", 553.224, 41.960],
  ["M9", 553.224, 45.160],
  ["M9", 553.224, 48.360],
  ["M9", 564.552, 85.560],
  ["M9", 564.552, 88.760],
  ["M9", 564.552, 91.960],
  ["M9", 564.552, 95.160],
  ["M9", 564.552, 98.360],
  ["M9", 558.888, 85.560],
  ["M9", 558.888, 88.760],
  ["M9", 558.888, 91.960],
  ["M9", 558.888, 95.160],
  ["M9", 558.888, 98.360],
  ["M9", 553.224, 85.560],
  ["M9", 553.224, 88.760],
  ["M9", 553.224, 91.960],
  ["M9", 553.224, 95.160],
  ["M9", 553.224, 98.360],
  ["M9", 592.872, 10.560],
  ["M9", 592.872, 13.760],
  ["M9", 592.872, 16.960],
  ["M9", 592.872, 20.160],
  ["M9", 592.872, 23.360],
  ["M9", 587.208, 10.560],
  ["M9", 587.208, 13.760],
  ["M9", 587.208, 16.960],
  ["M9", 587.208, 20.160],
  ["M9", 587.208, 23.360],
  ["M9", 592.872, 60.560],
  ["M9", 592.872, 63.760],
  ["M9", 592.872, 66.960],
  ["M9", 592.872, 70.160],
  ["M9", 592.872, 73.360],
  ["M9", 587.208, 60.560],
  ["M9", 587.208, 63.760],
  ["M9", 587.208, 66.960],
  ["M9", 587.208, 70.160],
  ["M9", 587.208, 73.360],
  ["M9", 592.872, 110.560],
  ["M9", 592.872, 113.760],
  ["M9", 592.872, 116.960],
  ["M9", 592.872, 120.160],
  ["M9", 592.872, 123.360],
  ["M9", 587.208, 110.560],
  ["M9", 587.208, 113.760],
  ["M9", 587.208, 116.960],
  ["M9", 587.208, 120.160],
  ["M9", 587.208, 123.360],
]
# End of bump feed points
