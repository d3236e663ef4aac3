# Revision 0x7B04 of pcs_port (release 1.3): a functional ECO on the routed
# database of release 1.2, which stays buildable from the committed files.

ECO_SRC = build/eco/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))

.PHONY: eco-src

# Patched copies of the RTL, benches, model and unit tests. A tree is patched
# afresh in a scratch folder and synchronised by content, so that files whose
# content is unchanged keep their dates and nothing downstream runs again.
eco-src:
	rm -rf build/eco/scratch
	mkdir -p build/eco/scratch $(ECO_SRC)
	cp -r rtl tb model tests build/eco/scratch/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d build/eco/scratch --no-backup-if-mismatch < $$patch || exit 1; done
	python3 build/eco/scratch/model/make_cases.py --out build/eco/scratch/tests/cases
	rsync -rc --delete build/eco/scratch/ $(ECO_SRC)/
	rm -rf build/eco/scratch

# Synthesis of the patched partition, as the flow's variant eco
ECO_PORT_RESULTS = $(WORK)/results/asap7/pcs_port/eco
ECO_TOP_RESULTS = $(WORK)/results/asap7/pcs_top/eco
ECO_VERILOG = $(CURDIR)/rtl/common/pcs_pkg.sv $(filter-out %/pcs_pkg.sv,$(sort $(wildcard $(CURDIR)/rtl/common/*.sv))) \
  $(patsubst rtl/port/%,$(CURDIR)/$(ECO_SRC)/rtl/port/%,$(sort $(wildcard rtl/port/*.sv)))

.PHONY: eco-synth
eco-synth: eco-src
	$(call orfs,pcs_port) FLOW_VARIANT=eco VERILOG_FILES='$(ECO_VERILOG)' synth

# The ECO on release 1.2's routed partition, in its own results folder. It
# runs again only when the patch or the release 1.2 database changes in
# content (the cone file is compared byte for byte).
ECO_REGISTERS = --register '^(cw_corrected|cw_uncorrectable|symbols_corrected|marker_mismatch|lock_loss)_event\[' \
  --register '^(error_block|train_restart)_event\$$' --register '^counters_hold\$$' --register '^rsp_rdata\[[0-3]\]\$$'
ECO_PORT_ENV = BASE_RESULTS=$(PORT_RESULTS) ECO_RESULTS=$(ECO_PORT_RESULTS) PATCH_TCL=$(ECO_PORT_RESULTS)/eco_patch.tcl \
  SDC=constraints/pcs_port_func.sdc FLOW_HOME=$(FLOW_HOME) FLOW_DIR=$(CURDIR)/flow \
  HOLD_MARGIN=5 HOLD_TARGET=5 ECO_SIGNAL_LAYERS=M2-M6 ECO_CLOCK_LAYERS=M5-M6 \
  ECO_REFERENCE_FLOP='u_port_regs/fec_enable$$_SDFFE_PP1P_' \
  MACRO_LIBS=$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib

.PHONY: eco eco-port eco-port-views eco-top
eco: eco-top

eco-port: eco-synth
	test -f $(PORT_RESULTS)/6_final.odb -a -f $(PORT_RESULTS)/6_final.spef || { echo "no release 1.2 partition in $(PORT_RESULTS)"; exit 1; }
	python3 eco/cone_patch.py --old $(PORT_RESULTS)/1_2_yosys.v --new $(ECO_PORT_RESULTS)/1_2_yosys.v \
	  --module 'port_regs$$pcs_port.u_port_regs' --instance u_port_regs $(ECO_REGISTERS) \
	  --out $(ECO_PORT_RESULTS)/eco_patch.new --report $(ECO_PORT_RESULTS)/eco_patch.rpt
	if ! cmp -s $(ECO_PORT_RESULTS)/eco_patch.new $(ECO_PORT_RESULTS)/eco_patch.tcl || [ ! -f $(ECO_PORT_RESULTS)/6_final.odb ] || \
	    ! cmp -s $(PORT_RESULTS)/6_final.odb $(ECO_PORT_RESULTS)/start.odb || ! cmp -s eco/pcs_port_eco.tcl $(ECO_PORT_RESULTS)/eco_script.tcl; then \
	  rm -f $(ECO_PORT_RESULTS)/6_final.* $(ECO_PORT_RESULTS)/pcs_port* && \
	  mv $(ECO_PORT_RESULTS)/eco_patch.new $(ECO_PORT_RESULTS)/eco_patch.tcl && \
	  $(ECO_PORT_ENV) $(OPENROAD) -exit -no_init -threads $(NUM_CORES) eco/pcs_port_eco.tcl > $(WORK)/pcs_port_eco_change.log 2>&1 && \
	  cp $(PORT_RESULTS)/6_1_fill.sdc $(ECO_PORT_RESULTS)/6_1_fill.sdc && \
	  $(call orfs,pcs_port) FLOW_VARIANT=eco do-6_report do-gds && \
	  cp $(PORT_RESULTS)/6_final.odb $(ECO_PORT_RESULTS)/start.odb && cp eco/pcs_port_eco.tcl $(ECO_PORT_RESULTS)/eco_script.tcl; \
	else rm $(ECO_PORT_RESULTS)/eco_patch.new; fi

# Views of the ECO partition, one corner a session
eco-port-views: eco-port
	if [ ! -f $(ECO_PORT_RESULTS)/pcs_port.lef ]; then \
	  for corner in fast typical slow; do \
	    $(CHECK_LIBS) LIB_CORNER=$$corner TIMING_VIEW=1 CLOCK_TREE=1 RESULTS_DIR=$(ECO_PORT_RESULTS) \
	      ABSTRACT_SOURCE=6_final SDC=constraints/pcs_port_func.sdc \
	      $(OPENROAD) -exit -no_init flow/scripts/write_abstract.tcl || exit 1; \
	  done; fi

# Their mean clock arrival and clock tree arcs within 1 ps of release 1.2's at
# each corner, and every other boundary arc within 2 ps, so that the top's tree
# and hold stay as they were signed off
.PHONY: eco-views
eco-views:
	python3 eco/compare_views.py --base $(PORT_RESULTS) --eco $(ECO_PORT_RESULTS)

# The top is release 1.2's database; its GDS is merged again with the ECO
# partition's.
eco-top: eco-port-views
	test -f $(TOP_RESULTS)/6_final.odb -a -f $(TOP_RESULTS)/6_final.def || { echo "no release 1.2 top in $(TOP_RESULTS)"; exit 1; }
	mkdir -p $(ECO_TOP_RESULTS) $(WORK)/logs/asap7/pcs_top/eco $(WORK)/reports/asap7/pcs_top/eco
	for file in 6_final.odb 6_final.def 6_final.v 6_final.sdc 6_final.spef; do \
	  cmp -s $(TOP_RESULTS)/$$file $(ECO_TOP_RESULTS)/$$file || cp $(TOP_RESULTS)/$$file $(ECO_TOP_RESULTS)/$$file || exit 1; done
	if [ ! -f $(ECO_TOP_RESULTS)/6_final.gds ] || [ $(ECO_PORT_RESULTS)/6_final.gds -nt $(ECO_TOP_RESULTS)/6_final.gds ] || \
	    [ $(ECO_TOP_RESULTS)/6_final.def -nt $(ECO_TOP_RESULTS)/6_final.gds ]; then \
	  $(call orfs,pcs_top) FLOW_VARIANT=eco PORT_RESULTS=$(ECO_PORT_RESULTS) do-gds; fi

# The views' check must fail on a view with one boundary arc 3 ps off.
.PHONY: eco-views-bad
eco-views-bad:
	rm -rf build/cases/eco_views && mkdir -p build/cases/eco_views
	cp $(ECO_PORT_RESULTS)/pcs_port_*.lib $(ECO_PORT_RESULTS)/pcs_port_*_insertion.tcl build/cases/eco_views/
	python3 tests/cases/shift_view_arc.py build/cases/eco_views/pcs_port_fast.lib reg_req_valid 3.0
	! python3 eco/compare_views.py --base $(PORT_RESULTS) --eco build/cases/eco_views > build/cases/eco_views.log
	grep -E "^fast +worst boundary arc .* \+3\.[0-9]+ +2\.0 FAIL \(reg_req_valid " build/cases/eco_views.log

# The project's own checks on the ECO levels
ECO_SCAN_OUT = build/scan
.PHONY: eco-check-layout-port eco-check-layout-top eco-port-scan eco-top-scan eco-partition-lef eco-reset-x \
  eco-reset-x-gates eco-flat-timing
eco-check-layout-port:
	$(LAYOUT_CHECK) --odb $(ECO_PORT_RESULTS)/6_final.odb --level pcs_port --spef $(ECO_PORT_RESULTS)/6_final.spef

eco-check-layout-top:
	$(LAYOUT_CHECK) --odb $(ECO_TOP_RESULTS)/6_final.odb --level pcs_top --spef $(ECO_TOP_RESULTS)/6_final.spef \
	  --partition-lib $(ECO_PORT_RESULTS)/pcs_port_slow.lib

eco-port-scan:
	python3 scripts/scan_shift.py --netlist $(ECO_PORT_RESULTS)/6_final.odb --top pcs_port --chains 0-7 \
	  --out $(ECO_SCAN_OUT)/pcs_port_eco

eco-top-scan:
	python3 scripts/scan_shift.py --netlist $(ECO_TOP_RESULTS)/6_final.odb --netlist $(ECO_PORT_RESULTS)/6_final.v \
	  --top pcs_top --chains 0-39 --out $(ECO_SCAN_OUT)/pcs_top_eco

eco-partition-lef:
	$(PARTITION_LEF_CHECK) --lef $(ECO_PORT_RESULTS)/pcs_port.lef --odb $(ECO_PORT_RESULTS)/6_final.odb

eco-reset-x: eco-src
	RTL_DIR=$(ECO_SRC)/rtl bash scripts/reset_x.sh build/reset_x_eco

eco-reset-x-gates: eco-synth
	RTL_DIR=$(ECO_SRC)/rtl PORT_NETLIST=$(ECO_PORT_RESULTS)/1_2_yosys.v bash scripts/reset_x.sh --gates build/reset_x_gates_eco

eco-flat-timing:
	PORT_RESULTS=$(ECO_PORT_RESULTS) TOP_RESULTS=$(ECO_TOP_RESULTS) bash scripts/flat_timing.sh --level top $(FLAT_OUT)/pcs_top_eco
