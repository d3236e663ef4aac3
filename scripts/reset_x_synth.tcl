# pcs_top mapped to the kit's RVT cells by the flow's synthesis steps (yosys -c),
# for the four-state run on top RTL that the flow has not built
yosys -import

set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set cell_libs [list $kit/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz $kit/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
  $kit/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz $kit/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz]
set seq_lib $kit/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
set dont_use [list]
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*} {
  lappend dont_use -dont_use $pattern
}

# Sources. pcs_port is a black box, declared by the partition's netlist as the
# flow declares it by the partition's view, and the register files come from
# their views.
foreach lib [concat $cell_libs $seq_lib $kit/fakeregfile_128x64.lib $kit/fakeregfile_64x64.lib] {
  read_liberty -lib $lib
}
read_verilog -lib $::env(PORT_NETLIST)
read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top pcs_top {*}$::env(SOURCES)
setattr -unset init
hierarchy -check -top pcs_top
opt_clean -purge

# Coarse synthesis with every module kept, then the fine steps
synth -run :fine
keep_hierarchy
synth -flatten -run coarse:fine -noabc
synth -top pcs_top -run fine: -noabc
chformal -remove
delete t:\$print
renames -wire
opt -purge

# Mapping, with undefined values set to zero as in the flow
dfflibmap -liberty $seq_lib {*}$dont_use
opt
setundef -zero
set liberty_args [list]
foreach lib [concat $cell_libs $seq_lib] {
  lappend liberty_args -liberty $lib
}
abc {*}$liberty_args {*}$dont_use
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_R A Y
check -assert -mapped
write_verilog -nohex -nodec $::env(NETLIST)
