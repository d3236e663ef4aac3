# Revision 0x7B05 of pcs_port (release 1.5): a metal-only ECO on the routed
# database of release 1.4, which stays buildable from the committed files.
# Included from the Makefile.

ECO_SRC = build/eco/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))

.PHONY: eco-src eco-synth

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

# Synthesis of the patched partition, as the flow's variant eco. Its netlist
# is the reference of the equivalence check; the layout is release 1.4's.
ECO_PORT_RESULTS = $(WORK)/results/asap7/pcs_port/eco
ECO_TOP_RESULTS = $(WORK)/results/asap7/pcs_top/eco
ECO_VERILOG = $(CURDIR)/$(ECO_SRC)/rtl/common/pcs_pkg.sv \
  $(filter-out %/pcs_pkg.sv,$(sort $(wildcard $(CURDIR)/rtl/common/*.sv))) \
  $(patsubst rtl/port/%,$(CURDIR)/$(ECO_SRC)/rtl/port/%,$(sort $(wildcard rtl/port/*.sv)))

eco-synth: eco-src
	$(call orfs,pcs_port) FLOW_VARIANT=eco VERILOG_FILES='$(ECO_VERILOG)' synth

# The ECO on release 1.4's routed partition, in its own results folder. It
# runs again only when the gate list, the script or the release 1.4 database
# changes in content.
ECO_GATES = eco/lock_lost_gates.tcl
ECO_PORT_ENV = BASE_ODB=$(PORT_RESULTS)/6_final.odb GATES=$(ECO_GATES) ECO_RESULTS=$(ECO_PORT_RESULTS) \
  FLOW_DIR=$(CURDIR)/flow DESIGN_NAME=pcs_port ECO_SIGNAL_LAYERS=M2-M6 ECO_CLOCK_LAYERS=M5-M6 \
  ECO_LAYER_ADJUSTMENTS='M5 1.0 M6 1.0'
ECO_PORT_INPUTS = $(PORT_RESULTS)/6_final.odb $(ECO_GATES) eco/spare_eco.tcl eco/wire_compare.py
WIRE_COMPARE = $(OPENROAD) -python -exit -no_init -no_splash -threads 1 eco/wire_compare.py

.PHONY: eco eco-port eco-port-views eco-views eco-views-bad eco-top eco-wires eco-wires-bad eco-new-paths
eco: eco-top

eco-port: eco-synth
	test -f $(PORT_RESULTS)/6_final.odb -a -f $(PORT_RESULTS)/6_1_fill.sdc || { echo "no release 1.4 partition in $(PORT_RESULTS)"; exit 1; }
	mkdir -p $(ECO_PORT_RESULTS)/inputs $(WORK)/logs/asap7/pcs_port/eco $(WORK)/reports/asap7/pcs_port/eco
	stale=0; for file in $(ECO_PORT_INPUTS); do \
	  cmp -s $$file $(ECO_PORT_RESULTS)/inputs/$$(basename $$file) || stale=1; done; \
	if [ $$stale = 1 ] || [ ! -f $(ECO_PORT_RESULTS)/6_final.gds ]; then \
	  rm -f $(ECO_PORT_RESULTS)/6_1_fill.* $(ECO_PORT_RESULTS)/6_final.* $(ECO_PORT_RESULTS)/pcs_port* $(ECO_PORT_RESULTS)/inputs/* && \
	  $(ECO_PORT_ENV) $(OPENROAD) -exit -no_init -no_splash -threads $(NUM_CORES) eco/spare_eco.tcl \
	    > $(WORK)/pcs_port_eco_change.log 2>&1 && \
	  $(WIRE_COMPARE) --base $(PORT_RESULTS)/6_final.odb --eco $(ECO_PORT_RESULTS)/6_1_fill.odb \
	    --cells $(ECO_PORT_RESULTS)/eco_cells.txt > $(ECO_PORT_RESULTS)/eco_wires.txt && \
	  cp $(PORT_RESULTS)/6_1_fill.sdc $(ECO_PORT_RESULTS)/6_1_fill.sdc && \
	  $(call orfs,pcs_port) FLOW_VARIANT=eco do-6_report do-gds && \
	  cp $(ECO_PORT_INPUTS) $(ECO_PORT_RESULTS)/inputs/ || \
	  { tail -n 20 $(WORK)/pcs_port_eco_change.log; tail -n 5 $(ECO_PORT_RESULTS)/eco_wires.txt; exit 1; }; fi
	grep -E "^(Flop|Gate|Strap|ECO|DRT-1231)" $(WORK)/pcs_port_eco_change.log
	grep -E "^(masks|WIRES|WIRE CHECK)" $(ECO_PORT_RESULTS)/eco_wires.txt

# The wiring check must fail on a copy of the ECO partition with one clock
# trunk's wires taken out.
WIRE_CASES = build/cases/eco_wires
eco-wires-bad:
	mkdir -p $(WIRE_CASES)
	$(OPENROAD) -python -exit -no_init -no_splash -threads 1 tests/cases/bad_eco_wires.py \
	  --odb $(ECO_PORT_RESULTS)/6_1_fill.odb --out $(WIRE_CASES)/trunk_cut.odb > $(WIRE_CASES)/plant.log
	! $(WIRE_COMPARE) --base $(PORT_RESULTS)/6_final.odb --eco $(WIRE_CASES)/trunk_cut.odb \
	  --cells $(ECO_PORT_RESULTS)/eco_cells.txt > $(WIRE_CASES)/trunk_cut.log
	grep -E "^net $$(cat $(WIRE_CASES)/plant.log | sed 's/[][\\]/\\&/g') trunk changed" $(WIRE_CASES)/trunk_cut.log
	grep "^WIRE CHECK FAIL: 1 trunk nets changed" $(WIRE_CASES)/trunk_cut.log

# Views of the ECO partition, one corner a session
eco-port-views: eco-port
	if [ ! -f $(ECO_PORT_RESULTS)/pcs_port.lef ]; then \
	  for corner in fast typical slow; do \
	    $(CHECK_LIBS) LIB_CORNER=$$corner TIMING_VIEW=1 CLOCK_TREE=1 RESULTS_DIR=$(ECO_PORT_RESULTS) \
	      ABSTRACT_SOURCE=6_final SDC=constraints/pcs_port_func.sdc \
	      $(OPENROAD) -exit -no_init flow/scripts/write_abstract.tcl || exit 1; \
	  done; fi

# Their mean clock arrival and clock tree arcs within 1 ps of release 1.4's at
# each corner, and every other boundary arc within 2 ps, so that the top's tree
# and hold stay as they were signed off
eco-views:
	python3 eco/compare_views.py --base $(PORT_RESULTS) --eco $(ECO_PORT_RESULTS)

# The views' check must fail on a view with one boundary arc 3 ps off.
eco-views-bad:
	rm -rf build/cases/eco_views && mkdir -p build/cases/eco_views
	cp $(ECO_PORT_RESULTS)/pcs_port_*.lib $(ECO_PORT_RESULTS)/pcs_port_*_insertion.tcl build/cases/eco_views/
	python3 tests/cases/shift_view_arc.py build/cases/eco_views/pcs_port_fast.lib reg_req_valid 3.0
	! python3 eco/compare_views.py --base $(PORT_RESULTS) --eco build/cases/eco_views > build/cases/eco_views.log
	grep -E "^fast +worst boundary arc .* \+3\.[0-9]+ +2\.0 FAIL \(reg_req_valid " build/cases/eco_views.log

# The top is release 1.4's database; its GDS is merged again with the ECO
# partition's, and its bump feed points are those of release 1.4's top.
eco-top: eco-port-views
	test -f $(TOP_RESULTS)/6_final.odb -a -f $(TOP_RESULTS)/6_final.def || { echo "no release 1.4 top in $(TOP_RESULTS)"; exit 1; }
	mkdir -p $(ECO_TOP_RESULTS) $(WORK)/logs/asap7/pcs_top/eco $(WORK)/reports/asap7/pcs_top/eco
	for file in 6_final.odb 6_final.def 6_final.v 6_final.sdc 6_final.spef; do \
	  cmp -s $(TOP_RESULTS)/$$file $(ECO_TOP_RESULTS)/$$file || cp $(TOP_RESULTS)/$$file $(ECO_TOP_RESULTS)/$$file || exit 1; done
	if [ ! -f $(ECO_TOP_RESULTS)/6_final.gds ] || ! cmp -s $(ECO_PORT_RESULTS)/6_final.gds $(ECO_TOP_RESULTS)/partition.gds || \
	    ! cmp -s $(TOP_RESULTS)/6_final.def $(ECO_TOP_RESULTS)/6_final.gds.def; then \
	  rm -f $(ECO_TOP_RESULTS)/6_final.gds && \
	  $(call orfs,pcs_top) FLOW_VARIANT=eco PORT_RESULTS=$(ECO_PORT_RESULTS) do-gds && \
	  cp $(ECO_PORT_RESULTS)/6_final.gds $(ECO_TOP_RESULTS)/partition.gds && \
	  cp $(TOP_RESULTS)/6_final.def $(ECO_TOP_RESULTS)/6_final.gds.def; fi
	$(OPENROAD) -python -exit -no_init -no_splash scripts/bump_sources.py $(ECO_TOP_RESULTS)/6_final.odb signoff/pcs_top_eco.toml

# The project's own checks on the ECO levels
ECO_SCAN_OUT = build/scan
.PHONY: eco-check-layout-port eco-check-layout-top eco-port-scan eco-top-scan eco-partition-lef eco-reset-x \
  eco-reset-x-gates eco-flat-timing eco-clock-targets
eco-check-layout-port:
	$(LAYOUT_CHECK) --odb $(ECO_PORT_RESULTS)/6_final.odb --level pcs_port --spef $(ECO_PORT_RESULTS)/6_final.spef

eco-check-layout-top:
	mkdir -p $(LAYOUT_OUT)
	$(LAYOUT_CHECK) --odb $(ECO_TOP_RESULTS)/6_final.odb --level pcs_top --spef $(ECO_TOP_RESULTS)/6_final.spef \
	  --partition-lib $(ECO_PORT_RESULTS)/pcs_port_slow.lib > $(LAYOUT_OUT)/pcs_top_eco_layout.rpt; \
	  status=$$?; cat $(LAYOUT_OUT)/pcs_top_eco_layout.rpt; exit $$status

eco-port-scan:
	python3 scripts/scan_shift.py --netlist $(ECO_PORT_RESULTS)/6_final.odb --top pcs_port --chains 0-7 \
	  --out $(ECO_SCAN_OUT)/pcs_port_eco

eco-top-scan:
	python3 scripts/scan_shift.py --netlist $(ECO_TOP_RESULTS)/6_final.odb --netlist $(ECO_PORT_RESULTS)/6_final.v \
	  --top pcs_top --chains 0-39 --out $(ECO_SCAN_OUT)/pcs_top_eco

eco-partition-lef:
	$(PARTITION_LEF_CHECK) --lef $(ECO_PORT_RESULTS)/pcs_port.lef --odb $(ECO_PORT_RESULTS)/6_final.odb

eco-reset-x: eco-src
	RTL_DIR=$(ECO_SRC)/rtl TB_DIR=$(ECO_SRC)/tb bash scripts/reset_x.sh build/reset_x_eco

eco-reset-x-gates: eco-synth
	RTL_DIR=$(ECO_SRC)/rtl TB_DIR=$(ECO_SRC)/tb PORT_NETLIST=$(ECO_PORT_RESULTS)/1_2_yosys.v \
	  bash scripts/reset_x.sh --gates build/reset_x_gates_eco

eco-flat-timing:
	PORT_RESULTS=$(ECO_PORT_RESULTS) TOP_RESULTS=$(ECO_TOP_RESULTS) bash scripts/flat_timing.sh --level top $(FLAT_OUT)/pcs_top_eco

eco-clock-targets:
	$(CLOCK_TARGETS) --run --port-results $(ECO_PORT_RESULTS) --top-results $(ECO_TOP_RESULTS) \
	  --reports $(CLOCK_OUT)_eco --flat $(FLAT_OUT)/pcs_top_eco/pcs_top/func/fast/result.txt

# Setup at the slow corner and hold at the fast one of every register input
# that a patch net drives, one corner a session
eco-new-paths:
	mkdir -p build/eco
	for corner in slow fast; do \
	  $(CHECK_LIBS) LIB_CORNER=$$corner FLOW_DIR=$(CURDIR)/flow ODB=$(ECO_PORT_RESULTS)/6_final.odb \
	    SPEF=$(ECO_PORT_RESULTS)/6_final.spef SDC=constraints/pcs_port_func.sdc \
	    $(OPENROAD) -exit -no_init -no_splash eco/new_paths.tcl > build/eco/new_paths_$$corner.log 2>&1 || exit 1; \
	  grep "^NEW PATH" build/eco/new_paths_$$corner.log || exit 1; \
	done
