# Metal-only trial of pcs_port: all eight revision straps moved to the other
# cell of their pairs (eco/metal_trial.tcl), judged with --only frozen alone
include = "signoff/pcs_port.limits.toml"
design = "designs/pcs_port.json"

# make metal-trial sets both folders with -D
[vars]
base = "build/orfs/results/asap7/pcs_port/base"
trial = "build/metal_trial"

[files]
synth = "$base/1_2_yosys.v"
odb = "$trial/pcs_port_trial.odb"

# The register file as in pcs_port.toml
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/sim/fakeregfile_64x64.v"]
lib = { typical = "build/views/fakeregfile_64x64.lib" }

# The list leaves out netlist, since each bit's net moves to the other cell of
# its pair, and logic, since ID changes.
[frozen]
start = "$base/6_final.odb"
keep = ["base_layers", "placement", "ports", "pins", "outline", "clock_tree"]
reason = "a metal-only change must leave every cell and fill cell of the routed partition in place"
