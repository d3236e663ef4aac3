# Unit tests for the mutants that the locked bench lets through (Verilator).
# Included from the Makefile.

SURVIVORS_BUILD ?= $(CURDIR)/build/survivors
SURVIVORS_RUN = bash tests/unit/run_survivors.sh

# Mutants as file, original text and mutated text. The original must occur
# exactly once in the file.
SURVIVOR_MUTANTS = train_count_lane1

train_count_lane1_file = rtl/port/link_training.sv
train_count_lane1_from = rx_count <= rx_count + {3'b000, counted[0]} + {3'b000, counted[1]};
train_count_lane1_to = rx_count <= rx_count + {3'b000, counted[0]} + {3'b000, 1'b0};

# Single-quoted for the shell
survivor_quote = '$(subst ','\'',$(1))'

SURVIVOR_MUTANT_TARGETS = $(addprefix survivor-mutant-,$(SURVIVOR_MUTANTS))

.PHONY: survivor-tests survivor-tests-mutants $(SURVIVOR_MUTANT_TARGETS)

survivor-tests:
	$(SURVIVORS_RUN) $(SURVIVORS_BUILD)/rtl

survivor-tests-mutants: $(SURVIVOR_MUTANT_TARGETS)

# Every bench must fail on each mutant
$(SURVIVOR_MUTANT_TARGETS): survivor-mutant-%:
	rm -rf $(SURVIVORS_BUILD)/mutant_$*
	mkdir -p $(SURVIVORS_BUILD)/mutant_$*
	cp -r rtl $(SURVIVORS_BUILD)/mutant_$*/rtl
	python3 -c 'import sys; path, old, new = sys.argv[1:]; text = open(path).read(); count = text.count(old); count == 1 or sys.exit("FAIL mutant text found %d times in %s" % (count, path)); open(path, "w").write(text.replace(old, new))' \
	  $(SURVIVORS_BUILD)/mutant_$*/$($*_file) $(call survivor_quote,$($*_from)) $(call survivor_quote,$($*_to))
	$(SURVIVORS_RUN) $(SURVIVORS_BUILD)/mutant_$*/build --rtl $(SURVIVORS_BUILD)/mutant_$*/rtl --expect-fail
