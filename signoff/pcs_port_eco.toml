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

# Revision 0x7B04 is an ECO on release 1.2's routed partition, rebuilt in the
# same run: the start cells stay where they are and the clock tree keeps its
# cells and sinks.
[frozen]
start = "build/orfs/results/asap7/pcs_port/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # the new CONTROL.counters_hold register, a new sink of its leaf clock net
  "u_port_regs.counters_hold$_SDFFE_PP0P_",
  # the 64 gates of release 1.2's next-state cones of the changed registers
  # (the 13 event capture registers and rsp_rdata[3:0]) that no other logic reads
  "u_port_regs._476_", "u_port_regs._477_", "u_port_regs._478_", "u_port_regs._479_",
  "u_port_regs._480_", "u_port_regs._481_", "u_port_regs._731_", "u_port_regs._732_",
  "u_port_regs._733_", "u_port_regs._734_", "u_port_regs._735_", "u_port_regs._736_",
  "u_port_regs._737_", "u_port_regs._738_", "u_port_regs._739_", "u_port_regs._740_",
  "u_port_regs._741_", "u_port_regs._742_", "u_port_regs._743_", "u_port_regs._744_",
  "u_port_regs._745_", "u_port_regs._746_", "u_port_regs._747_", "u_port_regs._748_",
  "u_port_regs._749_", "u_port_regs._750_", "u_port_regs._751_", "u_port_regs._752_",
  "u_port_regs._753_", "u_port_regs._754_", "u_port_regs._755_", "u_port_regs._756_",
  "u_port_regs._757_", "u_port_regs._758_", "u_port_regs._759_", "u_port_regs._760_",
  "u_port_regs._761_", "u_port_regs._762_", "u_port_regs._763_", "u_port_regs._764_",
  "u_port_regs._765_", "u_port_regs._766_", "u_port_regs._767_", "u_port_regs._768_",
  "u_port_regs._769_", "u_port_regs._770_", "u_port_regs._771_", "u_port_regs._772_",
  "u_port_regs._773_", "u_port_regs._774_", "u_port_regs._775_", "u_port_regs._776_",
  "u_port_regs._777_", "u_port_regs._778_", "u_port_regs._779_", "u_port_regs._780_",
  "u_port_regs._781_", "u_port_regs._790_", "u_port_regs._791_", "u_port_regs._792_",
  "u_port_regs._793_", "u_port_regs._794_", "u_port_regs._795_", "u_port_regs._796_",
]
reason = """The new counters_hold register is added to the clock tree as one more sink of
the leaf net of its neighbours. The removed gates are the part of the old
next-state logic of the changed registers that nothing else reads; the
patched cones replace them (eco/cone_patch.py, runs/eco_counters_hold.rst)."""

# The patch synthesises to 134 cells: 133 in the changed registers' cones and
# the new register (eco/cone_patch.py). 20 more are allowed for hold buffers on
# the new paths.
[[goal]]
figure = "cells_added"
max = 154

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 600
