# FEC request bench of pcs_port (Verilator): RTL, final netlist, and a
# mutant on which it must fail. Included from the Makefile.

FEC_BUILD ?= $(CURDIR)/build/fec_request
FEC_THREADS ?= 4
FEC_RUN = FEC_THREADS=$(FEC_THREADS) bash tests/fec_request/run_bench.sh

.PHONY: fec-request-bench fec-request-bench-gates fec-request-bench-bad

fec-request-bench:
	$(FEC_RUN) rtl $(FEC_BUILD)/rtl

# The partition's final netlist with the kit's cell models
fec-request-bench-gates:
	$(FEC_RUN) gates $(FEC_BUILD)/gates $(PORT_RESULTS)/6_final.v

# The transmit side sets the FEC request bit in code 3 training blocks only
# (tests/cases/fec_request_code3_only.patch); every run must fail on it.
fec-request-bench-bad:
	$(FEC_RUN) mutant $(FEC_BUILD)/mutant
