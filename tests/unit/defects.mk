# Tests of the defects D1 to D4 of release 1.5 (Verilator). Included from the
# Makefile.

DEFECTS_BUILD ?= $(CURDIR)/build/defects
DEFECTS_RELEASE15 = $(DEFECTS_BUILD)/release15
DEFECTS_RUN = DEFECTS_JOBS=4 bash tests/unit/run_defects.sh

.PHONY: defect-tests defect-tests-release15

defect-tests:
	$(DEFECTS_RUN) $(DEFECTS_BUILD)/rtl

# Release 1.5 is commit 07ad7c5 with its metal-only change applied to the RTL,
# and every test must fail on it
defect-tests-release15:
	rm -rf $(DEFECTS_RELEASE15)/rtl
	mkdir -p $(DEFECTS_RELEASE15)
	git archive 07ad7c5 rtl | tar -x -C $(DEFECTS_RELEASE15)
	cd $(DEFECTS_RELEASE15) && patch -p1 < $(CURDIR)/eco/rtl.patch
	$(DEFECTS_RUN) $(DEFECTS_RELEASE15)/build --rtl $(DEFECTS_RELEASE15)/rtl --all-fail
