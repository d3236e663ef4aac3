# Physical design of gemsbok-pcs: pcs_port, then pcs_top
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
OPENROAD ?= openroad
WORK ?= $(CURDIR)/build/orfs

# Yosys maps flops to DFFHQx4, which has no scan twin, unless it is barred here
# (the platform overwrites DONT_USE_CELLS from a configuration file).
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk PROJECT_ROOT=$(CURDIR) \
  WORK_HOME=$(WORK) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)'

PORT_RESULTS = $(WORK)/results/asap7/pcs_port/base
TOP_RESULTS = $(WORK)/results/asap7/pcs_top/base

.PHONY: flat-timing flat-timing-port flat-timing-bad signoff check-layout check-layout-port check-layout-top check-layout-bad views port-scan port-scan-bad top-scan reset-x reset-x-bad reset-x-gates reset-x-gates-bad synth floorplan place port-synth port-floorplan port-place \
  top-synth top-floorplan top-place port-abstract ci-flow check-floorplan \
  check-floorplan-bad port-gp port-timing check-constraints-bad port-image \
  top-timing top-image top-constraints top-sources prove-mutants top-cts top-route top-final top-eco port-cts port-route port-final port-eco ci ci-early-port ci-early-top \
  handoff check-partition-lef check-partition-lef-bad check-gds-bad

# Register file views for sign-off, without the kit's placeholder power tables
VIEWS = build/views/fakeregfile_64x64.lib build/views/fakeregfile_128x64.lib
views: $(VIEWS)

build/views/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib scripts/macro_views.py
	python3 scripts/macro_views.py build/views $<

# The run's name, as runs/runs.csv records it. Without RUN=NAME it is named
# after the checkout's commit, local-<12 hex digits>, or local outside a Git
# checkout, so that a plain make signoff runs.
ifeq ($(origin RUN),undefined)
RUN := local$(shell git -C $(CURDIR) rev-parse --short=12 HEAD 2>/dev/null | sed 's/^/-/')
endif

# The run that made the build, whose name make signoff writes to $(WORK)/signoff_run.
# The commands that read a run's build (handoff, worst-paths, integration-tables)
# take it from there, unless RUN is given on the command line or in the environment.
BUILD_RUN = $(if $(filter file,$(origin RUN)),$(shell head -n 1 $(WORK)/signoff_run 2>/dev/null),$(RUN))

# The record of a run: the digests of the build's databases and views under the
# run's name in runs/digests.csv (DIGESTS names another table), and the name in
# $(WORK)/signoff_run.
RECORD_DIGESTS = WORK=$(WORK) bash scripts/handoff.sh --record $(RUN)
record-digests:
	@[ -n "$(RUN)" ] || { echo "make record-digests needs a run name: RUN=NAME, or none to name it after the commit"; exit 2; }
	$(RECORD_DIGESTS)

# Every level from a clean checkout to GDS, the sign-off command on each, and
# the project's own checks (hours; outside CI). The run's record (make
# record-digests) and its worst paths in runs/paths/RUN (make worst-paths) are
# written whatever the result. Neither is made through $(MAKE), which make -n
# would run.
signoff:
	@[ -n "$(RUN)" ] || { echo "make signoff needs a run name: RUN=NAME, or none to name it after the commit"; exit 2; }
	NUM_CORES=$(NUM_CORES) bash scripts/signoff.sh; status=$$?; \
	  $(RECORD_DIGESTS) || status=1; \
	  $(call WORST_PATHS,$(RUN)) || status=1; \
	  exit $$status

# Continuous integration: the test command of the README
ci: views
	bash scripts/ci.sh

synth: port-synth top-synth
floorplan: port-floorplan top-floorplan
place: port-place top-place

# pcs_port
port-synth:
	$(call orfs,pcs_port) synth

# Routed cell area over the scan netlist's, measured on a routed run with this
# release's clock tree (development run e4, on release 1.2's netlist: cells
# and taps 4946.7 um2 routed against 4886.7 um2 synthesized). The tree's own
# chains and fewer hold buffers took it from release 1.2's 1.024.
PORT_ROUTED_GROWTH = 1.012

$(WORK)/pcs_port_core.mk: $(PORT_RESULTS)/1_synth.odb flow/scripts/size_core.tcl flow/scripts/spare_cells.tcl
	RESULTS_DIR=$(PORT_RESULTS) CORE_SIZE_FILE=$@ UTILIZATION=0.52 ASPECT=0.5 ROUTED_GROWTH=$(PORT_ROUTED_GROWTH) \
	  $(OPENROAD) -exit -no_init -threads $(NUM_CORES) flow/scripts/size_core.tcl

$(PORT_RESULTS)/1_synth.odb: port-synth

port-floorplan: port-synth $(WORK)/pcs_port_core.mk
	$(call orfs,pcs_port) floorplan

port-gp: port-floorplan
	$(call orfs,pcs_port) $(PORT_RESULTS)/3_3_place_gp.odb

port-place: port-floorplan
	$(call orfs,pcs_port) place

# Clock tree of the partition, for its abstract
port-cts: port-place
	$(call orfs,pcs_port) cts

port-route: port-cts
	$(call orfs,pcs_port) route

port-final: port-route
	$(call orfs,pcs_port) finish

# Abstract of the partition for the top: LEF, and Liberty one corner a session.
# From a database without a clock tree, write_timing_model counts the bare
# clock net (6.4 ns) into every arc, so the abstract comes from the tree.
PORT_ABSTRACT_SOURCE ?= 6_final
# ECO on the routed partition: the few nets over the slew limit after detailed
# routing, and the hold paths under 5 ps at either corner (routing took up to
# 5 ps of hold from the global route's estimate at FF), are repaired with the
# extracted parasitics and routed again, and the flow's final stage runs again
# on the result. It runs once for each route.
port-eco: port-final
	if [ ! -f $(PORT_RESULTS)/7_eco.odb ] || [ $(PORT_RESULTS)/5_route.odb -nt $(PORT_RESULTS)/7_eco.odb ]; then \
	  RESULTS_DIR=$(PORT_RESULTS) SDC=constraints/pcs_port_func.sdc FLOW_HOME=$(FLOW_HOME) FLOW_DIR=$(CURDIR)/flow \
	    HOLD_MARGIN=8 HOLD_TARGET=5 ECO_SIGNAL_LAYERS=M2-M6 ECO_CLOCK_LAYERS=M5-M6 MACRO_LIBS=$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib \
	    $(OPENROAD) -exit -no_init -threads $(NUM_CORES) flow/scripts/eco_slew.tcl > $(WORK)/pcs_port_eco.log 2>&1 && \
	  $(call eco_shorts,$(PORT_RESULTS)) && \
	  cp $(PORT_RESULTS)/7_eco.odb $(PORT_RESULTS)/6_1_fill.odb && \
	  $(call orfs,pcs_port) do-6_report do-gds; \
	fi

# Shorts against the trunks' fixed wiring, checked on the ECO's database in a
# session of its own for each pass, with the nets named in a short routed again
# (flow/scripts/fix_shorts.tcl)
eco_shorts = { for pass in 0 1 2 3; do \
    ODB=$(1)/7_eco.odb RESULTS_DIR=$(1) FLOW_DIR=$(CURDIR)/flow PASS=$$pass LAST_PASS=3 \
      $(OPENROAD) -exit -no_init -threads $(NUM_CORES) flow/scripts/fix_shorts.tcl > $(1)/7_eco_shorts_$$pass.log 2>&1 || exit 1; \
    if grep -q "^SHORTS 0 " $(1)/7_eco_shorts_$$pass.log; then break; fi; \
  done; grep -q "^SHORTS 0 " $(1)/7_eco_shorts_$$pass.log; }

# The views are made by a second make, which sees the database's new date
# after the flow has run.
port-abstract: $(if $(filter 4_cts,$(PORT_ABSTRACT_SOURCE)),port-cts,port-eco)
	$(MAKE) --no-print-directory $(PORT_RESULTS)/pcs_port.lef PORT_ABSTRACT_SOURCE=$(PORT_ABSTRACT_SOURCE)

$(PORT_RESULTS)/pcs_port.lef: $(PORT_RESULTS)/$(PORT_ABSTRACT_SOURCE).odb flow/scripts/write_abstract.tcl
	for corner in fast typical slow; do \
	  $(CHECK_LIBS) LIB_CORNER=$$corner TIMING_VIEW=1 CLOCK_TREE=$(if $(filter 4_% 5_% 6_%,$(PORT_ABSTRACT_SOURCE)),1,0) RESULTS_DIR=$(PORT_RESULTS) \
	    ABSTRACT_SOURCE=$(PORT_ABSTRACT_SOURCE) SDC=constraints/pcs_port_func.sdc \
	    $(OPENROAD) -exit -no_init flow/scripts/write_abstract.tcl || exit 1; \
	done

# pcs_top, on the placed partition's abstract
TOP_RTL = rtl/common/pcs_pkg.sv $(filter-out %/pcs_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
  $(sort $(wildcard rtl/top/*.sv))

$(WORK)/pcs_top_sources.sv: $(TOP_RTL)
	mkdir -p $(WORK)
	cat $(TOP_RTL) > $@

# The top is built again from synthesis whenever the partition's views are newer
# than its netlist, which the flow itself does not track.
top-synth: port-abstract $(WORK)/pcs_top_sources.sv
	if [ -f $(TOP_RESULTS)/1_synth.odb ] && [ $(PORT_RESULTS)/pcs_port.lef -nt $(TOP_RESULTS)/1_synth.odb ]; then \
	  rm -rf $(TOP_RESULTS) $(WORK)/logs/asap7/pcs_top/base $(WORK)/reports/asap7/pcs_top/base $(WORK)/objects/asap7/pcs_top/base; fi
	$(call orfs,pcs_top) synth

$(WORK)/pcs_top_core.mk: $(TOP_RESULTS)/1_synth.odb flow/scripts/size_top.tcl
	RESULTS_DIR=$(TOP_RESULTS) CORE_SIZE_FILE=$@ UTILIZATION=0.50 MACRO_ROWS_HALO_Y=2 \
	  $(OPENROAD) -exit -no_init -threads $(NUM_CORES) flow/scripts/size_top.tcl

$(TOP_RESULTS)/1_synth.odb: top-synth

top-floorplan: top-synth $(WORK)/pcs_top_core.mk
	$(call orfs,pcs_top) floorplan

top-place: top-floorplan
	$(call orfs,pcs_top) place

top-cts: top-place
	$(call orfs,pcs_top) cts

top-route: top-cts
	$(call orfs,pcs_top) route

top-final: top-route
	$(call orfs,pcs_top) finish

# ECO on the routed top: hold on the fabric inputs and the few nets over the
# slew limit, repaired with the extracted parasitics and routed again; the
# flow's final stage then runs again on the result. It runs once for each
# route.
top-eco: top-final
	if [ ! -f $(TOP_RESULTS)/7_eco.odb ] || [ $(TOP_RESULTS)/5_route.odb -nt $(TOP_RESULTS)/7_eco.odb ]; then \
	  RESULTS_DIR=$(TOP_RESULTS) SDC=constraints/pcs_top_func.sdc FLOW_HOME=$(FLOW_HOME) FLOW_DIR=$(CURDIR)/flow \
	    HOLD_MARGIN=10 HOLD_TARGET=5 SCAN_IN_HOLD_ALLOWANCE=25 ECO_SIGNAL_LAYERS=M2-M7 ECO_CLOCK_LAYERS=M6-M7 PARTITION_LIB_DIR=$(PORT_RESULTS) \
	    MACRO_LIBS="$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" \
	    $(OPENROAD) -exit -no_init -threads $(NUM_CORES) flow/scripts/eco_slew.tcl > $(WORK)/pcs_top_eco.log 2>&1 && \
	  $(call eco_shorts,$(TOP_RESULTS)) && \
	  cp $(TOP_RESULTS)/7_eco.odb $(TOP_RESULTS)/6_1_fill.odb && \
	  $(call orfs,pcs_top) do-6_report do-gds; \
	fi

# The drop analysis's feed points lie on the top's M9 straps, so they are written
# into the top's sign-off configuration from the routed top.
top-sources: top-eco
	$(OPENROAD) -python -exit -no_init -no_splash scripts/bump_sources.py $(TOP_RESULTS)/6_final.odb signoff/pcs_top.toml

TOP_LIBS = LIB_CORNER=slow FLOW_HOME=$(FLOW_HOME) \
  MACRO_LIBS="$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib $(PORT_RESULTS)/pcs_port_slow.lib"

top-timing:
	$(TOP_LIBS) ODB=$(TOP_RESULTS)/3_place.odb SDC=constraints/pcs_top_func.sdc PATH_COUNT=3000 SLACK_MAX=100 \
	  $(OPENROAD) -exit -no_init flow/scripts/report_timing.tcl > $(WORK)/pcs_top_timing.log
	grep "^CLOCK\|^UNIT" $(WORK)/pcs_top_timing.log

top-constraints:
	$(TOP_LIBS) ODB=$(TOP_RESULTS)/3_place.odb SDC=constraints/pcs_top_func.sdc ENDPOINT_CHECK=1 \
	  $(OPENROAD) -exit -no_init flow/scripts/check_constraints.tcl
	$(TOP_LIBS) ODB=$(TOP_RESULTS)/3_place.odb SDC=constraints/pcs_top_shift.sdc ENDPOINT_CHECK=0 \
	  $(OPENROAD) -exit -no_init flow/scripts/check_constraints.tcl

top-image:
	$(OPENROAD) -python -exit flow/scripts/layout_image.py $(TOP_RESULTS)/3_place.odb runs/pcs_top_place.png 1000

# CI: pcs_port through global placement, then the setup and floorplan checks
CHECK_LIBS = LIB_CORNER=slow FLOW_HOME=$(FLOW_HOME) \
  MACRO_LIBS=$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib

ci-flow: port-gp
	$(CHECK_LIBS) ODB=$(PORT_RESULTS)/3_3_place_gp.odb SDC=constraints/pcs_port_func.sdc ENDPOINT_CHECK=1 \
	  $(OPENROAD) -exit -no_init flow/scripts/check_constraints.tcl
	$(CHECK_LIBS) ODB=$(PORT_RESULTS)/3_3_place_gp.odb SDC=constraints/pcs_port_shift.sdc ENDPOINT_CHECK=0 \
	  $(OPENROAD) -exit -no_init flow/scripts/check_constraints.tcl
	$(OPENROAD) -python -exit scripts/check_floorplan.py \
	  --odb $(PORT_RESULTS)/3_3_place_gp.odb --core-file $(WORK)/pcs_port_core.mk \
	  --config flow/pcs_port/config.mk --stage global

# Constraints and taps of each level before routing, by signoff's early run:
# the partition on its globally placed database, the top on its netlist.
ci-early-port: port-gp views
	signoff run signoff/pcs_port.toml --early $(PORT_RESULTS)/3_3_place_gp.odb --out build/ci/early_port

ci-early-top: top-synth views
	signoff run signoff/pcs_top.toml --early $(TOP_RESULTS)/1_2_yosys.v --out build/ci/early_top

# Placed timing at the slow corner, worst endpoints by unit
port-timing:
	$(CHECK_LIBS) ODB=$(PORT_RESULTS)/3_place.odb SDC=constraints/pcs_port_func.sdc PATH_COUNT=3000 SLACK_MAX=100 \
	  $(OPENROAD) -exit -no_init flow/scripts/report_timing.tcl > $(WORK)/pcs_port_timing.log
	grep "^CLOCK\|^UNIT" $(WORK)/pcs_port_timing.log

check-floorplan:
	$(OPENROAD) -python -exit scripts/check_floorplan.py \
	  --odb $(PORT_RESULTS)/3_place.odb --core-file $(WORK)/pcs_port_core.mk \
	  --config flow/pcs_port/config.mk --stage detailed

# The floorplan check must fail on a broken copy of the placed partition.
BAD_FAULTS = "FAIL macro .*lane[^0-9]*1.* orientation" "FAIL macro .*lane[^0-9]*1.* pins face inward" \
  "FAIL pin sides" "FAIL M6 reservation" "FAIL supply connections" "FAIL scan chains" "FAIL padding"
check-floorplan-bad:
	mkdir -p build/cases
	ODB=$(PORT_RESULTS)/3_place.odb OUT=build/cases/bad_floorplan.odb \
	  $(OPENROAD) -exit -no_init tests/cases/bad_floorplan.tcl
	! $(OPENROAD) -python -exit scripts/check_floorplan.py \
	  --odb build/cases/bad_floorplan.odb --core-file $(WORK)/pcs_port_core.mk \
	  --config flow/pcs_port/config.mk --stage detailed > build/cases/bad_floorplan.log
	for fault in $(BAD_FAULTS); do grep -qE "$$fault" build/cases/bad_floorplan.log || \
	  { echo "check_floorplan missed: $$fault"; exit 1; }; done
	grep FAIL build/cases/bad_floorplan.log

# The constraint check must fail on a name that matches nothing and on an
# endpoint left without a constraint.
check-constraints-bad:
	mkdir -p build/cases
	! $(CHECK_LIBS) ODB=$(PORT_RESULTS)/3_3_place_gp.odb SDC=tests/cases/constraints_no_match.sdc ENDPOINT_CHECK=1 \
	  $(OPENROAD) -exit -no_init flow/scripts/check_constraints.tcl > build/cases/constraints_no_match.log
	grep "FAIL constraints:.*matches nothing" build/cases/constraints_no_match.log
	! $(CHECK_LIBS) ODB=$(PORT_RESULTS)/3_3_place_gp.odb SDC=tests/cases/constraints_unconstrained.sdc ENDPOINT_CHECK=1 \
	  $(OPENROAD) -exit -no_init flow/scripts/check_constraints.tcl > build/cases/constraints_unconstrained.log
	grep "FAIL constraints:.*unconstrained" build/cases/constraints_unconstrained.log

port-image:
	$(OPENROAD) -python -exit flow/scripts/layout_image.py $(PORT_RESULTS)/3_place.odb runs/pcs_port_place.png 900

# Equivalence proofs of the mutants that no test at the pins can show, each with
# a control change that must give a counterexample
prove-mutants:
	python3 tests/formal/prove_mutants.py --build build/proofs/pcs_port
	python3 tests/formal/prove_top_mutants.py --build build/proofs/pcs_top

# Four-state reset simulation of both levels (Icarus): no control output is
# unknown after reset, with FEC off and the ports disabled. RESET_X_JOBS runs
# go at a time, one thread each.
RESET_X_JOBS ?= 4
RESET_X_OUT ?= build/reset_x
RESET_X_CASES ?= build/cases
RESET_X = RESET_X_JOBS=$(RESET_X_JOBS) FLOW_HOME=$(FLOW_HOME) PORT_NETLIST=$(PORT_RESULTS)/1_2_yosys.v bash scripts/reset_x.sh
reset-x:
	$(RESET_X) $(RESET_X_OUT)

# It must fail on a copy of the RTL whose training state has no reset.
reset-x-bad:
	mkdir -p $(RESET_X_CASES)
	$(RESET_X) --mutant $(RESET_X_CASES)/reset_x > $(RESET_X_CASES)/reset_x_bad.log; test $$? -eq 1
	grep "tp_link_active .* ns, value" $(RESET_X_CASES)/reset_x_bad.log

# The same on the synthesized netlists: the partition's, and the top's with
# the partition's in each of its four instances. It reads the netlists of a
# build and makes no flow target: through top-synth the flow wrote the
# partition's GDS again after its sign-off, which then failed the top's levels
# check (run clean-22).
reset-x-gates:
	TOP_NETLIST=$(TOP_RESULTS)/1_2_yosys.v $(RESET_X) --gates $(RESET_X_OUT)_gates

# It must fail on the top synthesized with release 1.5's reset handshake, whose
# state has no defined start, so that every port's fabN_tx_ready stays unknown.
# That top is mapped by scripts/reset_x_synth.tcl, since the flow's synthesis
# of the top reads the views of a routed partition. The run is stopped after
# 2,000 cycles, when every output has been sampled, because the bench's reads
# then wait out their own limits and the run takes half an hour to reach its
# usual limit.
RESET_X_BAD_GATES = $(RESET_X_CASES)/reset_x_gates
reset-x-gates-bad: port-synth
	mkdir -p $(RESET_X_BAD_GATES)
	FLOW_HOME=$(FLOW_HOME) PORT_NETLIST=$(PORT_RESULTS)/1_2_yosys.v NETLIST=$(RESET_X_BAD_GATES)/pcs_top_release15.v \
	  SOURCES="$(filter-out %/reset_handshake.sv,$(TOP_RTL)) tests/cases/reset_handshake_release15.sv" \
	  yosys -q -l $(RESET_X_BAD_GATES)/synth.log -c scripts/reset_x_synth.tcl
	TOP_NETLIST=$(RESET_X_BAD_GATES)/pcs_top_release15.v RESET_X_LIMIT_CYCLES=2000 \
	  $(RESET_X) --gates --level top --short $(RESET_X_BAD_GATES) \
	  > $(RESET_X_BAD_GATES).log; test $$? -eq 1
	cat $(RESET_X_BAD_GATES).log
	for port in 0 1 2 3; do \
	  grep -E "^OUTPUT fab$${port}_tx_ready .* ns, value" $(RESET_X_BAD_GATES)/top_netlist_zero_64.log || exit 1; done

# Scan shift simulation of every chain, gate level; the broken copy must fail
# on its chain.
SCAN_PORT_DB ?= $(PORT_RESULTS)/6_final.odb
SCAN_TOP_DB ?= $(TOP_RESULTS)/6_final.odb
port-scan:
	python3 scripts/scan_shift.py --netlist $(SCAN_PORT_DB) --top pcs_port --chains 0-7 --out build/scan/pcs_port

port-scan-bad:
	mkdir -p build/scan
	! python3 scripts/scan_shift.py --netlist $(SCAN_PORT_DB) --top pcs_port --chains 0-7 \
	  --break-chain 5 --out build/scan/pcs_port_bad > build/scan/pcs_port_bad.log
	grep -E "^5 +pcs_clk .* FAIL$$" build/scan/pcs_port_bad.log
	grep "FAIL trace of the broken copy: chain 5" build/scan/pcs_port_bad.log

top-scan:
	python3 scripts/scan_shift.py --netlist $(SCAN_TOP_DB) --netlist $(PORT_RESULTS)/6_final.v \
	  --top pcs_top --chains 0-39 --out build/scan/pcs_top

# The specification's manufacturability rules, utilization, SLVT share, clock
# skew and insertion delay on the routed databases
CHECK_THREADS ?= 4
LAYOUT_CHECK = $(OPENROAD) -python -exit -no_init -no_splash -threads $(CHECK_THREADS) scripts/check_layout.py

check-layout: check-layout-port check-layout-top

check-layout-port:
	$(LAYOUT_CHECK) --odb $(PORT_RESULTS)/6_final.odb --level pcs_port --spef $(PORT_RESULTS)/6_final.spef

check-layout-top:
	mkdir -p $(LAYOUT_OUT)
	$(LAYOUT_CHECK) --odb $(TOP_RESULTS)/6_final.odb --level pcs_top --spef $(TOP_RESULTS)/6_final.spef \
	  --partition-lib $(PORT_RESULTS)/pcs_port_slow.lib > $(LAYOUT_OUT)/pcs_top_layout.rpt; \
	  status=$$?; cat $(LAYOUT_OUT)/pcs_top_layout.rpt; exit $$status

# Each rule must fail on a copy of the partition with one planted violation.
LAYOUT_PLANTS = padding:cell_padding:3_place reservation:m6_reservation:3_place utilization:utilization:3_place \
  slvt:slvt_share:3_place clock:insertion_delay_pcs_clk:4_cts trunk:clock_trunk_layers:6_final
check-layout-bad:
	mkdir -p build/cases
	for plant in $(LAYOUT_PLANTS); do rule=$${plant%%:*}; stage=$${plant##*:}; line=$${plant#*:}; line=$${line%:*}; \
	  $(LAYOUT_CHECK) --odb $(PORT_RESULTS)/$$stage.odb --level pcs_port --plant $$rule \
	    --out build/cases/layout_$$rule.odb > build/cases/layout_$$rule.plant.log || exit 1; \
	  ! $(LAYOUT_CHECK) --odb build/cases/layout_$$rule.odb --level pcs_port > build/cases/layout_$$rule.log || exit 1; \
	  grep -E "^$$line +\S+ +\S+  (FAIL|NOT JUDGED)" build/cases/layout_$$rule.log || { echo "check_layout missed $$rule"; exit 1; }; \
	done
	$(LAYOUT_CHECK) --odb $(TOP_RESULTS)/3_place.odb --level pcs_top --plant reservation --out build/cases/layout_top_reservation.odb
	! $(LAYOUT_CHECK) --odb build/cases/layout_top_reservation.odb --level pcs_top > build/cases/layout_top_reservation.log
	grep -E "^m6_reservation .* FAIL" build/cases/layout_top_reservation.log

# Hand-off views of both levels with their checks and a manifest, in build/handoff (OUT
# names another folder). REVISION 0x7B05 (or 1.6), the default, is release 1.6 from the
# flow variant base. Releases 1.5 and 1.4 are handed off at their own commits, which
# the script names. It refuses a build whose files differ from the digests in
# runs/digests.csv of the run that made it, as $(WORK)/signoff_run names it (PORT_RUN
# and TOP_RUN name other runs), and fails while a manufacturability rule counts a violation
# or a delivered SDC file does not load on its own, after writing what it can.
PYTHON_EXE ?= python3
handoff:
	FLOW_HOME=$(FLOW_HOME) OPENROAD=$(OPENROAD) PYTHON_EXE=$(PYTHON_EXE) WORK=$(WORK) THREADS=4 REVISION=$(REVISION) \
	  bash scripts/handoff.sh

.PHONY: handoff-bad worst-paths worst-paths-bad record-digests handoff-stand-in check-levels check-levels-bad

# make signoff's record and a plain make handoff on a build of stand-in files, one
# for each file whose digest is recorded (tests/cases/handoff_stand_in.txt), with a
# copy of runs/digests.csv; it needs no build, so CI runs it. The record, made as
# make signoff makes it with no run named, must name the run after the commit and
# write that name into the build. A plain make handoff must then check the build
# against that run and find every file the same, and with one byte of the
# partition's database changed it must refuse the build, naming that file alone.
# The stand-ins are not databases, so OPENROAD and PYTHON_EXE are false and only
# the hand-off's run and digest lines are judged: the rest of it fails on them.
STAND_IN = build/cases/handoff_stand_in
STAND_IN_MAKE = env -u RUN -u MAKEFLAGS -u MAKELEVEL -u PORT_RUN -u TOP_RUN $(MAKE) --no-print-directory \
  WORK=$(CURDIR)/$(STAND_IN)/orfs DIGESTS=$(STAND_IN)/digests.csv OPENROAD=false PYTHON_EXE=false
handoff-stand-in:
	rm -rf $(STAND_IN)
	while read -r level name; do mkdir -p $(STAND_IN)/orfs/results/asap7/$$level/base && \
	  echo "stand-in for $$level $$name" > $(STAND_IN)/orfs/results/asap7/$$level/base/$$name || exit 1; \
	  done < tests/cases/handoff_stand_in.txt
	test "$$(find $(STAND_IN)/orfs -type f | wc -l)" -eq 15
	cp runs/digests.csv $(STAND_IN)/digests.csv
	run=local$$(git rev-parse --short=12 HEAD 2>/dev/null | sed 's/^/-/'); \
	  $(STAND_IN_MAKE) record-digests > $(STAND_IN)/record.log 2>&1 || { cat $(STAND_IN)/record.log; exit 1; }; \
	  grep -x "Digests of run $$run: 15 files in $(STAND_IN)/digests.csv" $(STAND_IN)/record.log && \
	  test "$$(cat $(STAND_IN)/orfs/signoff_run)" = "$$run" && \
	  test "$$(grep -c "^$$run,pcs_\(port\|top\)," $(STAND_IN)/digests.csv)" -eq 15 || exit 1; \
	  $(STAND_IN_MAKE) handoff OUT=$(STAND_IN)/handoff > $(STAND_IN)/handoff.log 2>&1; \
	  grep -E "^Hand-off of revision 0x7B05 .*: pcs_port run $$run, pcs_top run $$run$$" $(STAND_IN)/handoff.log && \
	  test "$$(grep -c "^same pcs_\(port\|top\) .* run $$run$$" $(STAND_IN)/handoff.log)" -eq 15 && \
	  ! grep -E "^FAIL digest|^HANDOFF REFUSED" $(STAND_IN)/handoff.log && \
	  grep "^Manifest: $(STAND_IN)/handoff/MANIFEST" $(STAND_IN)/handoff.log || exit 1; \
	  python3 -c 'import sys; data = open(sys.argv[1], "r+b"); byte = data.read(1); data.seek(0); \
	    data.write(bytes([byte[0] ^ 1]))' $(STAND_IN)/orfs/results/asap7/pcs_port/base/6_final.odb; \
	  $(STAND_IN_MAKE) handoff OUT=$(STAND_IN)/byte > $(STAND_IN)/byte.log 2>&1; test $$? -ne 0 || exit 1; \
	  grep -E "^FAIL digest pcs_port 6_final.odb: .* differs from run $$run's, recorded [0-9a-f]{64}, build [0-9a-f]{64}$$" \
	    $(STAND_IN)/byte.log && \
	  test "$$(grep -c "^FAIL digest" $(STAND_IN)/byte.log)" -eq 1 && \
	  grep "^HANDOFF REFUSED" $(STAND_IN)/byte.log

# Every level that runs/signoff.csv records and signoff/ configures is signed off by
# make signoff, and no other (scripts/check_levels.py). It must fail on a record that
# holds release 1.5's ECO levels, on a configuration of a level that make signoff does
# not sign off, and on a driver that leaves out the top.
LEVELS_CASES = build/cases/levels
check-levels:
	python3 scripts/check_levels.py
check-levels-bad:
	rm -rf $(LEVELS_CASES)
	mkdir -p $(LEVELS_CASES)/signoff
	! python3 scripts/check_levels.py --record tests/cases/levels_record_eco.csv > $(LEVELS_CASES)/record.log
	grep "^FAIL levels: tests/cases/levels_record_eco.csv records level pcs_port_eco, which make signoff" $(LEVELS_CASES)/record.log
	grep "^FAIL levels: tests/cases/levels_record_eco.csv records level pcs_top_eco, which make signoff" $(LEVELS_CASES)/record.log
	test "$$(grep -c "^FAIL" $(LEVELS_CASES)/record.log)" -eq 2
	cp signoff/*.toml $(LEVELS_CASES)/signoff/
	cp tests/cases/levels_eco_config.toml $(LEVELS_CASES)/signoff/pcs_port_eco.toml
	! python3 scripts/check_levels.py --configs $(LEVELS_CASES)/signoff > $(LEVELS_CASES)/config.log
	grep "^FAIL levels: $(LEVELS_CASES)/signoff/pcs_port_eco.toml configures level pcs_port_eco, " $(LEVELS_CASES)/config.log
	test "$$(grep -c "^FAIL" $(LEVELS_CASES)/config.log)" -eq 1
	sed '/signoff_level pcs_top /d' scripts/signoff.sh > $(LEVELS_CASES)/signoff.sh
	! python3 scripts/check_levels.py --driver $(LEVELS_CASES)/signoff.sh > $(LEVELS_CASES)/driver.log
	grep "^FAIL levels: runs/signoff.csv records level pcs_top, which make signoff" $(LEVELS_CASES)/driver.log
	grep "^FAIL levels: signoff/pcs_top.toml configures level pcs_top, which make signoff" $(LEVELS_CASES)/driver.log
	test "$$(grep -c "^FAIL" $(LEVELS_CASES)/driver.log)" -eq 2

# It must refuse a copy of the build with one byte of the partition's database changed,
# naming that file alone, against the run that made the build and against the
# digests of the untouched build, recorded by --record into a scratch table, which tests
# the record too; the record is made on a view of the build, whose own run name
# stays as it was. It must also refuse a digest table whose run has a wrong digest and no
# others, a table with a malformed line, an unknown revision and the earlier releases.
# The partition's SDC files must load from a folder with the reference file beside them
# and fail without it, even with PROJECT_ROOT set. The cases of revision 0x7B05 name it
# in each of its three ways (none, 1.6 and 0x7B05).
HANDOFF_CASES ?= build/cases/handoff
handoff-bad:
	rm -rf $(HANDOFF_CASES)
	copy=$(HANDOFF_CASES)/base/results/asap7; \
	  mkdir -p $$copy/pcs_port/base $$copy/pcs_top && \
	  ln -s $(realpath $(WORK))/results/asap7/pcs_top/* $$copy/pcs_top/ || exit 1; \
	  for file in $(WORK)/results/asap7/pcs_port/base/*; do \
	    ln -s "$$(realpath "$$file")" $$copy/pcs_port/base/ || exit 1; done; \
	  cp $(WORK)/signoff_run $(HANDOFF_CASES)/base/signoff_run && \
	  rm $$copy/pcs_port/base/6_final.odb && \
	  cp $(WORK)/results/asap7/pcs_port/base/6_final.odb $$copy/pcs_port/base/6_final.odb && \
	  python3 -c 'import sys; data = open(sys.argv[1], "r+b"); data.seek(4096); byte = data.read(1); \
	    data.seek(4096); data.write(bytes([byte[0] ^ 1]))' $$copy/pcs_port/base/6_final.odb
	REVISION=0x7B05 WORK=$(HANDOFF_CASES)/base OUT=$(HANDOFF_CASES)/byte bash scripts/handoff.sh > $(HANDOFF_CASES)/byte.log; \
	  test $$? -eq 1
	grep -E "^FAIL digest pcs_port 6_final.odb: .* differs from run \S+'s, recorded [0-9a-f]{64}, build [0-9a-f]{64}$$" \
	  $(HANDOFF_CASES)/byte.log
	test "$$(grep -c "^FAIL digest" $(HANDOFF_CASES)/byte.log)" -eq 1
	grep "^HANDOFF REFUSED" $(HANDOFF_CASES)/byte.log
	mkdir -p $(HANDOFF_CASES)/untouched && ln -s $(realpath $(WORK))/results $(HANDOFF_CASES)/untouched/results
	WORK=$(HANDOFF_CASES)/untouched DIGESTS=$(HANDOFF_CASES)/digests.csv bash scripts/handoff.sh --record untouched \
	  "make handoff-bad" > $(HANDOFF_CASES)/record.log
	test "$$(cat $(HANDOFF_CASES)/untouched/signoff_run)" = untouched
	cmp $(WORK)/signoff_run $(HANDOFF_CASES)/base/signoff_run
	for level in pcs_port pcs_top; do \
	  grep -q "^untouched,$$level,6_final.odb," $(HANDOFF_CASES)/digests.csv || { echo "no $$level row recorded"; exit 1; }; done
	REVISION= WORK=$(HANDOFF_CASES)/base DIGESTS=$(HANDOFF_CASES)/digests.csv PORT_RUN=untouched TOP_RUN=untouched \
	  OUT=$(HANDOFF_CASES)/recorded_byte bash scripts/handoff.sh > $(HANDOFF_CASES)/recorded_byte.log; test $$? -eq 1
	grep -E "^FAIL digest pcs_port 6_final.odb: .* differs from run untouched's, recorded [0-9a-f]{64}, build [0-9a-f]{64}$$" \
	  $(HANDOFF_CASES)/recorded_byte.log
	test "$$(grep -c "^FAIL digest" $(HANDOFF_CASES)/recorded_byte.log)" -eq 1
	grep "^HANDOFF REFUSED" $(HANDOFF_CASES)/recorded_byte.log
	sed 's/,pcs_port_eco,/,pcs_port,/' tests/cases/handoff_digests.csv > $(HANDOFF_CASES)/wrong_digests.csv
	REVISION=1.6 DIGESTS=$(HANDOFF_CASES)/wrong_digests.csv PORT_RUN=wrong-entry TOP_RUN=wrong-entry \
	  OUT=$(HANDOFF_CASES)/wrong bash scripts/handoff.sh > $(HANDOFF_CASES)/wrong.log; test $$? -eq 1
	grep -E "^FAIL digest pcs_port 6_final.odb: .* differs from run wrong-entry's, recorded 0{64}, build [0-9a-f]{64}$$" \
	  $(HANDOFF_CASES)/wrong.log
	grep "^FAIL digest pcs_top 6_final.odb: run 'wrong-entry' has no digest of it" $(HANDOFF_CASES)/wrong.log
	! grep "^same " $(HANDOFF_CASES)/wrong.log
	REVISION=0x7B05 DIGESTS=tests/cases/handoff_digests_unparsed.csv OUT=$(HANDOFF_CASES)/unparsed \
	  bash scripts/handoff.sh > $(HANDOFF_CASES)/unparsed.log; test $$? -eq 1
	grep "^FAIL digests: unparsed line 3 of tests/cases/handoff_digests_unparsed.csv" $(HANDOFF_CASES)/unparsed.log
	REVISION=1.3 OUT=$(HANDOFF_CASES)/unknown bash scripts/handoff.sh > $(HANDOFF_CASES)/unknown.log; test $$? -eq 2
	grep "^FAIL handoff: unknown revision '1.3'" $(HANDOFF_CASES)/unknown.log
	test ! -e $(HANDOFF_CASES)/unknown
	for release in 1.5:07ad7c5 1.4:032e293; do revision=$${release%:*}; \
	  REVISION=$$revision OUT=$(HANDOFF_CASES)/release_$$revision bash scripts/handoff.sh > $(HANDOFF_CASES)/release_$$revision.log; \
	  test $$? -eq 2 && grep "at its own commit $${release#*:}$$" $(HANDOFF_CASES)/release_$$revision.log && \
	  test ! -e $(HANDOFF_CASES)/release_$$revision || exit 1; done
	for folder in sdc sdc_unsourced; do mkdir -p $(HANDOFF_CASES)/$$folder/pcs_port && \
	  cp constraints/pcs_port_func.sdc constraints/pcs_port_shift.sdc $(HANDOFF_CASES)/$$folder/pcs_port/ && \
	  ln -s $(realpath $(PORT_RESULTS))/6_final.v $(HANDOFF_CASES)/$$folder/pcs_port/pcs_port.v || exit 1; done
	cp constraints/port_reference.tcl $(HANDOFF_CASES)/sdc/pcs_port/
	FLOW_HOME=$(FLOW_HOME) OPENROAD=$(OPENROAD) bash scripts/handoff.sh --check-sdc $(HANDOFF_CASES)/sdc pcs_port \
	  > $(HANDOFF_CASES)/sdc.log
	PROJECT_ROOT=$(CURDIR) FLOW_HOME=$(FLOW_HOME) OPENROAD=$(OPENROAD) \
	  bash scripts/handoff.sh --check-sdc $(HANDOFF_CASES)/sdc_unsourced pcs_port > $(HANDOFF_CASES)/sdc_unsourced.log; \
	  test $$? -eq 1
	test "$$(grep -c "^sdc pcs_port \(func\|shift\) FAIL" $(HANDOFF_CASES)/sdc_unsourced.log)" -eq 2
	test "$$(grep -c "couldn't read file \"constraints/port_reference.tcl\"" $(HANDOFF_CASES)/sdc_unsourced.log)" -eq 2

# Worst setup (SS) and hold (FF) endpoints and path of each level and of the flat
# timing in each mode, excerpted from the reports of make signoff
WORST_PATHS = python3 scripts/worst_paths.py --run $(1) --signoff build/signoff --flat $(FLAT_OUT)/pcs_top/pcs_top \
  --out runs/paths/$(1)
worst-paths:
	@[ -n "$(BUILD_RUN)" ] || { echo "make worst-paths: $(WORK)/signoff_run names no run (make signoff writes it); RUN=NAME names one"; exit 2; }
	$(call WORST_PATHS,$(BUILD_RUN))

# It must fail on a truncated report, a missing one and a setup report in place of a
# hold report, and on nothing else.
WORST_CASES = build/cases/worst_paths
worst-paths-bad:
	rm -rf $(WORST_CASES)
	for level in pcs_port pcs_top; do for mode in func shift; do for corner in SS FF; do \
	  mkdir -p $(WORST_CASES)/signoff/$$level/timing/$$mode/$$corner || exit 1; \
	  ln -s $(CURDIR)/build/signoff/$$level/timing/$$mode/$$corner/*.rpt $(WORST_CASES)/signoff/$$level/timing/$$mode/$$corner/ \
	    || exit 1; \
	done; done; done
	for mode in func shift; do for corner in slow fast; do mkdir -p $(WORST_CASES)/flat/$$mode/$$corner || exit 1; \
	  ln -s $(FLAT_OUT)/pcs_top/pcs_top/$$mode/$$corner/*.rpt $(WORST_CASES)/flat/$$mode/$$corner/ || exit 1; done; done
	ln -sf $(CURDIR)/tests/cases/worst_paths_truncated.rpt $(WORST_CASES)/signoff/pcs_port/timing/func/FF/hold.rpt
	ln -sf $(CURDIR)/build/signoff/pcs_top/timing/shift/SS/setup.rpt $(WORST_CASES)/signoff/pcs_top/timing/shift/FF/hold.rpt
	rm $(WORST_CASES)/flat/shift/fast/hold.rpt
	! python3 scripts/worst_paths.py --run bad --signoff $(WORST_CASES)/signoff --flat $(WORST_CASES)/flat \
	  --out $(WORST_CASES)/out > $(WORST_CASES)/bad.log
	grep "^FAIL pcs_port func hold FF: .*: path at line 1 ends before its slack line" $(WORST_CASES)/bad.log
	grep "^FAIL pcs_top shift hold FF: .*: path at line 1 is of type max, min expected" $(WORST_CASES)/bad.log
	grep "^FAIL flat shift hold FF: .*: missing" $(WORST_CASES)/bad.log
	test "$$(grep -c "^FAIL" $(WORST_CASES)/bad.log)" -eq 3
	test ! -e $(WORST_CASES)/out/summary.txt

# The partition's abstract against its routed database, and three broken copies of it
# that must each fail on their own line.
PARTITION_LEF_CHECK = $(OPENROAD) -python -exit -no_init -no_splash -threads $(CHECK_THREADS) scripts/check_partition_lef.py
check-partition-lef:
	$(PARTITION_LEF_CHECK) --lef $(PORT_RESULTS)/pcs_port.lef --odb $(PORT_RESULTS)/6_final.odb

LEF_FAULTS = m6_on_track:m6_reserved m7_not_pad:m7_pads m6_band_missing:m6_covered
check-partition-lef-bad:
	mkdir -p build/cases/partition_lef
	python3 tests/cases/bad_partition_lef.py $(PORT_RESULTS)/pcs_port.lef build/cases/partition_lef
	for fault in $(LEF_FAULTS); do case=$${fault%%:*}; line=$${fault##*:}; \
	  ! $(PARTITION_LEF_CHECK) --lef build/cases/partition_lef/$$case.lef --odb $(PORT_RESULTS)/6_final.odb \
	    > build/cases/partition_lef/$$case.log 2>&1 || exit 1; \
	  grep -E "^$$line +[1-9][0-9]* +FAIL" build/cases/partition_lef/$$case.log || \
	    { echo "check_partition_lef missed $$case"; exit 1; }; \
	done

# The top's GDS check must fail on a top whose partitions are empty references.
check-gds-bad:
	mkdir -p build/cases
	$(PYTHON_EXE) tests/cases/bad_top_gds.py build/cases/empty_partition.gds
	! $(PYTHON_EXE) scripts/check_gds.py --gds build/cases/empty_partition.gds --top pcs_top --partition pcs_port \
	  --partition-gds $(PORT_RESULTS)/6_final.gds --instances 4 > build/cases/empty_partition.log
	grep -E "^partition_geometry +FAIL" build/cases/empty_partition.log

# Flat timing across both levels, one sta session per mode and corner, with the
# partition registers' clock arrivals listed
FLAT_OUT ?= $(CURDIR)/build/flat
flat-timing-port:
	bash scripts/flat_timing.sh --level port $(FLAT_OUT)/pcs_port

flat-timing:
	bash scripts/flat_timing.sh --level top $(FLAT_OUT)/pcs_top

# It must fail without one partition's parasitics, with a tighter pcs_clk, with
# the kit's clock gate views in shift mode and with one clock gate held closed.
FLAT_CASES ?= build/cases
flat-timing-bad:
	mkdir -p $(FLAT_CASES)
	bash scripts/flat_timing.sh --modes func --corners slow --drop-spef u_port2 $(FLAT_CASES)/flat_no_spef \
	  > $(FLAT_CASES)/flat_no_spef.log; test $$? -eq 1
	grep "FAIL pcs_top func slow: [0-9]* unannotated" $(FLAT_CASES)/flat_no_spef.log
	bash scripts/flat_timing.sh --modes func --corners slow --period 700 $(FLAT_CASES)/flat_period \
	  > $(FLAT_CASES)/flat_period.log; test $$? -eq 1
	grep "FAIL pcs_top func slow: setup WNS -" $(FLAT_CASES)/flat_period.log
	bash scripts/flat_timing.sh --modes shift --corners slow --kit-liberty $(FLAT_CASES)/flat_kit_liberty \
	  > $(FLAT_CASES)/flat_kit_liberty.log; test $$? -eq 1
	grep "FAIL pcs_top shift slow: [0-9]* of [0-9]* register clock pins see no clock" $(FLAT_CASES)/flat_kit_liberty.log
	bash scripts/flat_timing.sh --level port --modes func --corners slow --sdc func=tests/cases/flat_gate_closed.sdc \
	  $(FLAT_CASES)/flat_gate_closed > $(FLAT_CASES)/flat_gate_closed.log; test $$? -eq 1
	grep "FAIL pcs_port func slow: [0-9]* of [0-9]* register clock pins see no clock" $(FLAT_CASES)/flat_gate_closed.log
	! grep -v "^g_lane\[1\]\." $(FLAT_CASES)/flat_gate_closed/pcs_port/func/slow/unclocked.rpt

# Power of both levels by cell group, unit, clock network and hold buffers, from
# the sign-off power check's tables. The register files count at the limits'
# fixed power and each partition at its own level's power_mw.
POWER_RUN ?= build/signoff
POWER_OUT ?= build/power
POWER_TREE = $(OPENROAD) -python -exit -no_init -no_splash scripts/clock_tree_report.py
.PHONY: power-breakdown power-breakdown-bad
power-breakdown:
	mkdir -p $(POWER_OUT)
	$(POWER_TREE) --odb $(PORT_RESULTS)/6_final.odb --level pcs_port --cells $(POWER_OUT)/pcs_port_clock.tsv \
	  > $(POWER_OUT)/pcs_port_clock.rst
	$(POWER_TREE) --odb $(TOP_RESULTS)/6_final.odb --level pcs_top --cells $(POWER_OUT)/pcs_top_clock.tsv \
	  > $(POWER_OUT)/pcs_top_clock.rst
	python3 scripts/power_breakdown.py --level pcs_port --limits signoff/pcs_port.limits.toml \
	  --clock-cells $(POWER_OUT)/pcs_port_clock.tsv --report $(POWER_RUN)/pcs_port/report.json \
	  $(POWER_RUN)/pcs_port/power/instances.tsv > $(POWER_OUT)/pcs_port_power.rst
	python3 scripts/power_breakdown.py --level pcs_top --limits signoff/pcs_top.limits.toml \
	  --macro-mw pcs_port=$(POWER_RUN)/pcs_port/report.json \
	  --clock-cells $(POWER_OUT)/pcs_top_clock.tsv --report $(POWER_RUN)/pcs_top/report.json \
	  $(POWER_RUN)/pcs_top/power/instances.tsv > $(POWER_OUT)/pcs_top_power.rst

# Both scripts must fail on a table with an unparsed line, a missing file and a
# missing column.
power-breakdown-bad:
	mkdir -p build/cases
	! python3 scripts/power_breakdown.py --level pcs_port tests/cases/power_instances_bad.tsv \
	  > build/cases/power_bad_line.log 2>&1
	grep "FAIL tests/cases/power_instances_bad.tsv line 4: a power figure is not a number" build/cases/power_bad_line.log
	! python3 scripts/power_breakdown.py --level pcs_port build/cases/no_such_instances.tsv \
	  > build/cases/power_no_file.log 2>&1
	grep "FAIL cannot read build/cases/no_such_instances.tsv" build/cases/power_no_file.log
	sed 1s/leakage_w/leakage/ tests/cases/power_instances_bad.tsv > build/cases/power_no_column.tsv
	! python3 scripts/power_breakdown.py --level pcs_port build/cases/power_no_column.tsv \
	  > build/cases/power_no_column.log 2>&1
	grep "FAIL build/cases/power_no_column.tsv: no column leakage_w" build/cases/power_no_column.log
	! python3 scripts/power_breakdown.py --level pcs_port --clock-cells tests/cases/power_instances_bad.tsv \
	  tests/cases/power_instances_bad.tsv > build/cases/power_bad_clock.log 2>&1
	grep "FAIL tests/cases/power_instances_bad.tsv: no column clock, level, role, flops, macros" build/cases/power_bad_clock.log
	! $(POWER_TREE) --odb build/cases/no_such.odb --level pcs_port > build/cases/clock_tree_no_file.log 2>&1
	grep "FAIL cannot read build/cases/no_such.odb" build/cases/clock_tree_no_file.log

# Run-dependent tables of doc/integration.rst and doc/specification.rst, written in
# place between their markers from one run's build: the routed databases and views,
# the sign-off runs, and the reports of check-layout-top, port-scan, top-scan and
# flat-timing. Nothing is written unless every table could be made.
.PHONY: integration-tables integration-tables-bad
LAYOUT_OUT ?= build/layout
TABLES_SIGNOFF ?= build/signoff
TABLES_SCAN ?= build/scan
TABLES_SOURCES = --port-results $(PORT_RESULTS) --top-results $(TOP_RESULTS) --signoff $(TABLES_SIGNOFF) \
  --limits signoff --layout-top $(LAYOUT_OUT)/pcs_top_layout.rpt --scan-port $(TABLES_SCAN)/pcs_port/scan_shift.rpt \
  --flat $(FLAT_OUT)/pcs_top/pcs_top
INTEGRATION_TABLES = $(OPENROAD) -python -exit -no_init -no_splash -threads 2 scripts/integration_tables.py
integration-tables:
	@[ -n "$(BUILD_RUN)" ] || { echo "make integration-tables: $(WORK)/signoff_run names no run (make signoff writes it); RUN=NAME names one"; exit 2; }
	$(INTEGRATION_TABLES) --run $(BUILD_RUN) --integration doc/integration.rst --specification doc/specification.rst \
	  $(TABLES_SOURCES) --scan-top $(TABLES_SCAN)/pcs_top/scan_shift.rpt

# It must fail, leaving both documents as they were, on a truncated scan report, a
# missing end marker and a missing layout report.
TABLES_CASES ?= build/cases/integration_tables
TABLES_BAD = $(INTEGRATION_TABLES) --run bad --integration $(TABLES_CASES)/integration.rst \
  --specification $(TABLES_CASES)/specification.rst $(TABLES_SOURCES)
integration-tables-bad:
	rm -rf $(TABLES_CASES)
	mkdir -p $(TABLES_CASES)
	cp doc/integration.rst doc/specification.rst $(TABLES_CASES)/
	! $(TABLES_BAD) --scan-top tests/cases/integration_scan_truncated.rpt > $(TABLES_CASES)/scan.log 2>&1
	grep "^FAIL integration_tables: tests/cases/integration_scan_truncated.rpt line 21: unparsed chain line" \
	  $(TABLES_CASES)/scan.log
	cmp doc/integration.rst $(TABLES_CASES)/integration.rst
	cmp doc/specification.rst $(TABLES_CASES)/specification.rst
	sed '/^\.\. end of generated table port-power$$/d' doc/specification.rst > $(TABLES_CASES)/specification.rst
	cp $(TABLES_CASES)/specification.rst $(TABLES_CASES)/specification.before
	! $(TABLES_BAD) --scan-top $(TABLES_SCAN)/pcs_top/scan_shift.rpt > $(TABLES_CASES)/marker.log 2>&1
	grep "^FAIL integration_tables: .*/specification.rst: table port-power has no end marker" $(TABLES_CASES)/marker.log
	cmp doc/integration.rst $(TABLES_CASES)/integration.rst
	cmp $(TABLES_CASES)/specification.before $(TABLES_CASES)/specification.rst
	cp doc/specification.rst $(TABLES_CASES)/specification.rst
	! $(TABLES_BAD) --scan-top $(TABLES_SCAN)/pcs_top/scan_shift.rpt --layout-top $(TABLES_CASES)/no_such.rpt \
	  > $(TABLES_CASES)/layout.log 2>&1
	grep "^FAIL integration_tables: cannot read layout check report .*/no_such.rpt" $(TABLES_CASES)/layout.log
	cmp doc/integration.rst $(TABLES_CASES)/integration.rst
	cmp doc/specification.rst $(TABLES_CASES)/specification.rst

# Hold buffers of the routed levels by class, each class total held to the count
# of scripts/hold_buffer_count.py
HOLD_OUT ?= build/hold
HOLD_COUNT = $(OPENROAD) -python -exit -no_init -no_splash -threads 1 scripts/hold_buffer_count.py
HOLD_CLASSES = $(OPENROAD) -python -exit -no_init -no_splash -threads 1 scripts/hold_classes.py
.PHONY: hold-classes hold-classes-bad port-reference port-reference-bad
hold-classes:
	mkdir -p $(HOLD_OUT)
	$(HOLD_COUNT) --odb $(PORT_RESULTS)/6_final.odb --level pcs_port > $(HOLD_OUT)/pcs_port_count.txt
	$(HOLD_CLASSES) $(PORT_RESULTS)/6_final.odb --count $(HOLD_OUT)/pcs_port_count.txt > $(HOLD_OUT)/pcs_port.txt
	$(HOLD_COUNT) --odb $(TOP_RESULTS)/6_final.odb --level pcs_top > $(HOLD_OUT)/pcs_top_count.txt
	$(HOLD_CLASSES) $(TOP_RESULTS)/6_final.odb --count $(HOLD_OUT)/pcs_top_count.txt > $(HOLD_OUT)/pcs_top.txt
	cat $(HOLD_OUT)/pcs_port.txt $(HOLD_OUT)/pcs_top.txt

# It must fail on a hold buffer that drives nothing, one on an undriven net, a
# count that differs from the classes' total and a count line cut short, and must
# pass a hold buffer fed from a tie cell as other.
HOLD_CASES ?= build/cases/hold_classes
hold-classes-bad:
	mkdir -p $(HOLD_CASES)
	$(OPENROAD) -python -exit -no_init -no_splash -threads 1 tests/cases/bad_hold_buffers.py --odb $(PORT_RESULTS)/6_final.odb \
	  --broken $(HOLD_CASES)/broken.odb --unplaced $(HOLD_CASES)/unplaced.odb
	! $(HOLD_CLASSES) $(HOLD_CASES)/broken.odb > $(HOLD_CASES)/broken.log
	grep -E "^FAIL .*/hold[0-9]+ drives nothing$$" $(HOLD_CASES)/broken.log
	grep -E "^FAIL net hold_case_undriven before .*/hold[0-9]+ has 0 drivers$$" $(HOLD_CASES)/broken.log
	test "$$(grep -c "^FAIL" $(HOLD_CASES)/broken.log)" -eq 2
	$(HOLD_COUNT) --odb $(PORT_RESULTS)/6_final.odb --level pcs_port > $(HOLD_CASES)/count.txt
	awk '/^HOLD_BUFFERS/ { $$4 = $$4 + 1 } { print }' $(HOLD_CASES)/count.txt > $(HOLD_CASES)/count_plus_one.txt
	! $(HOLD_CLASSES) $(PORT_RESULTS)/6_final.odb --count $(HOLD_CASES)/count_plus_one.txt > $(HOLD_CASES)/plus_one.log
	grep "^FAIL classes hold [0-9]* hold buffers, .*count_plus_one.txt counts [0-9]*$$" $(HOLD_CASES)/plus_one.log
	! $(HOLD_CLASSES) $(PORT_RESULTS)/6_final.odb --count tests/cases/hold_count_truncated.txt > $(HOLD_CASES)/truncated.log
	grep "^FAIL tests/cases/hold_count_truncated.txt line 2 unparsed" $(HOLD_CASES)/truncated.log
	$(HOLD_CLASSES) $(HOLD_CASES)/unplaced.odb > $(HOLD_CASES)/unplaced.log
	grep -E "^other .*/hold[0-9]+: tie -> " $(HOLD_CASES)/unplaced.log
	grep -E "^HOLD_CLASSES pcs_port total [0-9]+ other [0-9]+ PASS" $(HOLD_CASES)/unplaced.log

# The partition's port budget reference against the registers' mean arrivals,
# in a session of each corner, as sign-off and the views read the SDC, and in
# one with both, as the flow does (scripts/port_reference.tcl)
PORT_REFERENCE = PROJECT_ROOT=$(CURDIR) FLOW_DIR=$(CURDIR)/flow FLOW_HOME=$(FLOW_HOME) ODB=$(PORT_RESULTS)/6_final.odb \
  SPEF_SLOW=$(PORT_RESULTS)/6_final.spef SPEF_FAST=$(PORT_RESULTS)/6_final.spef TOLERANCE_PS=0.5 \
  MACRO_LIBS=$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib
REFERENCE_OUT ?= build/port_reference
port-reference:
	mkdir -p $(REFERENCE_OUT)
	for corners in slow fast "slow fast"; do \
	  $(PORT_REFERENCE) CORNERS="$$corners" SDC=constraints/pcs_port_func.sdc \
	    $(OPENROAD) -exit -no_init scripts/port_reference.tcl > "$(REFERENCE_OUT)/$$corners.log" 2>&1 || exit 1; \
	  grep "^REFERENCE" "$(REFERENCE_OUT)/$$corners.log"; \
	done

# It must fail on PHY inputs that count from the latest register.
port-reference-bad:
	mkdir -p $(REFERENCE_OUT)
	! $(PORT_REFERENCE) CORNERS="slow fast" SDC=tests/cases/port_reference_late.sdc \
	  $(OPENROAD) -exit -no_init scripts/port_reference.tcl > $(REFERENCE_OUT)/late.log 2>&1
	grep -E "^REFERENCE slow\+fast corner slow input,max: .*\(FAIL\)$$" $(REFERENCE_OUT)/late.log

include tests/fec_request/fec_request.mk

# Clock-tree and hold targets that the sign-off command does not measure: the
# partition's insertion delay, skew and spread of its gated branches at SS, the
# hold buffers of both levels and flat hold at FF (scripts/clock_targets.py).
# It reads the flat timing reports of make flat-timing.
CLOCK_OUT ?= build/clock_targets
CLOCK_FLAT = $(FLAT_OUT)/pcs_top/pcs_top/func/fast/result.txt
CLOCK_TARGETS = FLOW_HOME=$(FLOW_HOME) python3 scripts/clock_targets.py --openroad $(OPENROAD) --threads 2
.PHONY: clock-targets clock-targets-bad
clock-targets:
	$(CLOCK_TARGETS) --run --port-results $(PORT_RESULTS) --top-results $(TOP_RESULTS) \
	  --reports $(CLOCK_OUT) --flat $(CLOCK_FLAT)

# Copies of the reports of make clock-targets must pass with every figure at its
# target, and fail on a skew of 45.1 ps, on a layout report and a hold count cut
# short and on a missing flat timing report. The measurement must fail on a
# results folder without databases.
CLOCK_CASES ?= build/cases/clock_targets
clock-targets-bad:
	python3 tests/cases/clock_target_cases.py --reports $(CLOCK_OUT) --flat $(CLOCK_FLAT) --out $(CLOCK_CASES)
	$(CLOCK_TARGETS) --reports $(CLOCK_CASES)/at_target --flat $(CLOCK_CASES)/at_target/flat/result.txt \
	  > $(CLOCK_CASES)/at_target.log
	grep "^CLOCK TARGETS PASS: 6 figures$$" $(CLOCK_CASES)/at_target.log
	! $(CLOCK_TARGETS) --reports $(CLOCK_CASES)/skew --flat $(CLOCK_CASES)/skew/flat/result.txt > $(CLOCK_CASES)/skew.log
	grep -E "^clock_skew_pcs_port +45\.1ps +<=45ps  FAIL " $(CLOCK_CASES)/skew.log
	grep "^CLOCK TARGETS FAIL: 1 of 6 figures not met, 0 problems$$" $(CLOCK_CASES)/skew.log
	! $(CLOCK_TARGETS) --reports $(CLOCK_CASES)/truncated --flat $(CLOCK_CASES)/truncated/flat/result.txt \
	  > $(CLOCK_CASES)/truncated.log
	grep "^FAIL .*/truncated/pcs_port_layout.rpt: ends before its LAYOUT CHECK line$$" $(CLOCK_CASES)/truncated.log
	grep "^FAIL .*/truncated/pcs_port_layout.rpt: no insertion_delay_pcs_clk line$$" $(CLOCK_CASES)/truncated.log
	grep "^FAIL .*/truncated/pcs_port_layout.rpt: no clock_skew_pcs_clk line$$" $(CLOCK_CASES)/truncated.log
	grep "^CLOCK TARGETS FAIL: 2 of 6 figures not met, 3 problems$$" $(CLOCK_CASES)/truncated.log
	! $(CLOCK_TARGETS) --reports $(CLOCK_CASES)/hold_cut --flat $(CLOCK_CASES)/hold_cut/flat/result.txt \
	  > $(CLOCK_CASES)/hold_cut.log
	grep "^FAIL .*/hold_cut/pcs_port_holds.txt line 2 unparsed: HOLD_BUFFERS pcs_port total 2$$" $(CLOCK_CASES)/hold_cut.log
	grep "^CLOCK TARGETS FAIL: 1 of 6 figures not met, 1 problem$$" $(CLOCK_CASES)/hold_cut.log
	! $(CLOCK_TARGETS) --reports $(CLOCK_CASES)/no_flat --flat $(CLOCK_CASES)/no_flat/flat/result.txt \
	  > $(CLOCK_CASES)/no_flat.log
	grep "^FAIL missing report .*/no_flat/flat/result.txt$$" $(CLOCK_CASES)/no_flat.log
	grep "^CLOCK TARGETS FAIL: 1 of 6 figures not met, 1 problem$$" $(CLOCK_CASES)/no_flat.log
	mkdir -p $(CLOCK_CASES)/no_build/results
	! $(CLOCK_TARGETS) --run --port-results $(CLOCK_CASES)/no_build/results --top-results $(CLOCK_CASES)/no_build/results \
	  --reports $(CLOCK_CASES)/no_build --flat $(CLOCK_CASES)/at_target/flat/result.txt > $(CLOCK_CASES)/no_build.log
	for tool in check_layout branch_arrival "hold_buffer_count pcs_port" "hold_buffer_count pcs_top"; do \
	  grep "^FAIL $$tool exited with [1-9]" $(CLOCK_CASES)/no_build.log || exit 1; done
	grep "^CLOCK TARGETS FAIL: 5 of 6 figures not met, " $(CLOCK_CASES)/no_build.log
include flow/spares.mk
include tests/unit/defects.mk
include tests/unit/survivors.mk

# The metal-only ECO of release 1.5, the trial of the straps and the digests of
# release 1.4 (eco/*.mk, scripts/release_digests.mk) work on release 1.4's
# routed databases, so they run from release 1.5's commit 07ad7c5, whose
# Makefile includes them.
