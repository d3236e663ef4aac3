include = "signoff/pcs_port_eco.limits.toml"
design = "eco/pcs_port.json"

[files]
synth = "build/orfs/results/asap7/pcs_port/eco/1_2_yosys.v"
odb = "build/orfs/results/asap7/pcs_port/eco/6_final.odb"
gds = "build/orfs/results/asap7/pcs_port/eco/6_final.gds"

# Port budgets of the partition, derived from the top's in the specification
# (Port budgets): the PHY pins get the top's 390 ps plus its buffer and wire,
# the transport and register buses 45% of the period each side.
[[timing.port]]
name = "phy_*"
modes = ["func"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.430]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "tp_*"
modes = ["func"]
input_ns = [0.0, 0.533]
output_ns = [0.0, 0.533]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 0.533]
output_ns = [0.0, 0.533]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = "*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[mode]]
name = "func"
sdc = ["constraints/pcs_port_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pcs_port_shift.sdc"]

# The register file's timing view is the kit's, with its placeholder power
# tables removed by make views (scripts/macro_views.py), so that the analysis
# takes the specification's SRAM power from the limits alone.
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/sim/fakeregfile_64x64.v"]
lib = { typical = "build/views/fakeregfile_64x64.lib" }

[[crossing]]
scheme = "reset"
from = ["pcs_rst_n"]
modes = ["func"]
reason = "asynchronous reset pin, sampled by the reset synchronizer"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"

# FEC request bit of the training blocks in every code, sent and received (tests/fec_request)
[[extra_bench]]
top = "pcs_port_fec_request_tb"
files = ["build/eco/src/tb/pcs_tb_pkg.sv", "build/eco/src/tests/fec_request/pcs_port_fec_request_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+seed=1", "+seed=2"]

# Revision 0x7B05 is made in metal alone on release 1.4's routed partition,
# rebuilt in the same run: every cell, fill included, stays where it is, and
# the change is wired from spare cells and one strap pair.
[frozen]
start = "build/orfs/results/asap7/pcs_port/base/6_final.odb"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["V6", "V7", "V8", "V9", "M7", "M8", "M9"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 100
