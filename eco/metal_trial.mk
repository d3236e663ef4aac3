# Metal-only trial of pcs_port on a copy of the routed partition: all eight
# revision straps move to the other cell of their pairs and only their nets
# are routed again. Included from the Makefile.

METAL_TRIAL_OUT ?= $(CURDIR)/build/metal_trial
METAL_TRIAL_THREADS ?= 4
METAL_TRIAL_BITS = 7 6 5 4 3 2 1 0
METAL_TRIAL_BASE_ID = 7b04
METAL_TRIAL_ID = $(shell id=$$((0x$(METAL_TRIAL_BASE_ID))); for bit in $(METAL_TRIAL_BITS); do id=$$((id ^ (1 << bit))); done; printf '%04x' $$id)
METAL_TRIAL_ITEMS = base_layers placement ports pins outline clock_tree
METAL_TRIAL_FROZEN = signoff run signoff/pcs_port_metal_trial.toml --only frozen -j $(METAL_TRIAL_THREADS) -D base=$(PORT_RESULTS)
METAL_TRIAL_REPORT = python3 tests/metal_trial/frozen_report.py
METAL_TRIAL_ID_READ = ID_READ_THREADS=$(METAL_TRIAL_THREADS) FLOW_HOME=$(FLOW_HOME) bash tests/metal_trial/run_id_read.sh
METAL_TRIAL_WIRING = $(OPENROAD) -python -exit -no_init -no_splash -threads 1 tests/metal_trial/wire_compare.py \
  --base $(PORT_RESULTS)/6_final.odb --rerouted $(METAL_TRIAL_OUT)/rerouted_nets.txt

.PHONY: metal-trial metal-trial-bad

metal-trial: views
	mkdir -p $(METAL_TRIAL_OUT)
	BASE_ODB=$(PORT_RESULTS)/6_final.odb TRIAL_OUT=$(METAL_TRIAL_OUT) STRAP_BITS="$(METAL_TRIAL_BITS)" \
	  FLOW_DIR=$(CURDIR)/flow DESIGN_NAME=pcs_port \
	  $(OPENROAD) -exit -no_init -no_splash -threads $(METAL_TRIAL_THREADS) eco/metal_trial.tcl \
	  > $(METAL_TRIAL_OUT)/metal_trial.log 2>&1 || { tail -n 20 $(METAL_TRIAL_OUT)/metal_trial.log; exit 1; }
	grep -E "^(Strap bit|DRT-1231 at|Trial route|Trunk nets)" $(METAL_TRIAL_OUT)/metal_trial.log
	$(METAL_TRIAL_WIRING) --trial $(METAL_TRIAL_OUT)/pcs_port_trial.odb > $(METAL_TRIAL_OUT)/wiring.txt; status=$$?; \
	  grep -E "^(Strap net|Wiring|FAIL|WIRING)" $(METAL_TRIAL_OUT)/wiring.txt; [ $$status = 0 ]
	$(METAL_TRIAL_FROZEN) -D trial=$(METAL_TRIAL_OUT) --out $(METAL_TRIAL_OUT)/signoff; status=$$?; \
	  $(METAL_TRIAL_REPORT) $(METAL_TRIAL_OUT)/signoff/report.json $(METAL_TRIAL_ITEMS) && [ $$status = 0 ]
	$(METAL_TRIAL_ID_READ) $(METAL_TRIAL_OUT)/id_read/base $(PORT_RESULTS)/6_final.v $(METAL_TRIAL_BASE_ID)
	$(METAL_TRIAL_ID_READ) $(METAL_TRIAL_OUT)/id_read/trial $(METAL_TRIAL_OUT)/pcs_port_trial.v $(METAL_TRIAL_ID)

# On copies of the trial with the open strap cell moved one site, and with one
# fill cell removed (tests/cases/bad_metal_trial.py), base_layers must fail.
# On a copy with one path of a clock trunk taken off, and on one with a VDD
# segment removed, the wiring comparison must fail. The ID read must fail on the base's netlist against the trial's
# ID, with the build of make metal-trial, whose database it needs too.
METAL_TRIAL_CASES = $(METAL_TRIAL_OUT)/cases
metal-trial-bad:
	[ -f $(METAL_TRIAL_OUT)/pcs_port_trial.odb ] || { echo "no $(METAL_TRIAL_OUT)/pcs_port_trial.odb: run make metal-trial first"; exit 1; }
	for name in moved unfilled; do \
	  folder=$(METAL_TRIAL_CASES)/$$name; \
	  mkdir -p $$folder && \
	  $(OPENROAD) -python -exit -no_init -no_splash -threads 1 tests/cases/bad_metal_trial.py --case $$name \
	    --odb $(METAL_TRIAL_OUT)/pcs_port_trial.odb --out $$folder/pcs_port_trial.odb || exit 1; \
	  ! $(METAL_TRIAL_FROZEN) -D trial=$$folder --out $$folder/signoff > $$folder/signoff.log 2>&1 || exit 1; \
	  ! $(METAL_TRIAL_REPORT) $$folder/signoff/report.json $(METAL_TRIAL_ITEMS) > $$folder/frozen.txt || exit 1; \
	  cat $$folder/frozen.txt; \
	  grep "^FAIL frozen item base_layers fail$$" $$folder/frozen.txt || exit 1; \
	done
	for name in trunk supply; do \
	  folder=$(METAL_TRIAL_CASES)/$$name; \
	  mkdir -p $$folder && \
	  $(OPENROAD) -python -exit -no_init -no_splash -threads 1 tests/cases/bad_metal_trial.py --case $$name \
	    --odb $(METAL_TRIAL_OUT)/pcs_port_trial.odb --out $$folder/pcs_port_trial.odb || exit 1; \
	  ! $(METAL_TRIAL_WIRING) --trial $$folder/pcs_port_trial.odb > $$folder/wiring.txt || exit 1; \
	  grep -E "^(Wiring|FAIL|WIRING)" $$folder/wiring.txt; \
	done
	grep -q "^FAIL wiring FIXED net .* changed its wiring$$" $(METAL_TRIAL_CASES)/trunk/wiring.txt
	grep -q "^FAIL wiring special net VDD changed its wiring$$" $(METAL_TRIAL_CASES)/supply/wiring.txt
	! $(METAL_TRIAL_ID_READ) $(METAL_TRIAL_OUT)/id_read/base $(PORT_RESULTS)/6_final.v $(METAL_TRIAL_ID) \
	  > $(METAL_TRIAL_CASES)/id_read.log
	cat $(METAL_TRIAL_CASES)/id_read.log
	grep "^seed 1: FAIL ERROR \[cycle [0-9]*\] read 0: ID $(METAL_TRIAL_BASE_ID), expected $(METAL_TRIAL_ID)$$" $(METAL_TRIAL_CASES)/id_read.log
