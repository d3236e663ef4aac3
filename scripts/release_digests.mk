# Release 1.4's files in a build against the digests of run clean-15: final
# netlists and views as they are, the GDS with the dates of its BGNLIB and
# BGNSTR records zeroed, the synthesis netlists without their source attributes,
# and the databases without the order of their access points. Dates and source
# paths differ between machines and clone folders, and the access points of a
# cell type that global routing's repairs bring in come out in a different order
# in every run. Included from the Makefile.
.PHONY: release-digests release-digests-record release-digests-bad
OPENROAD ?= openroad
RELEASE_RUN ?= clean-15
RELEASE_DIGESTS = python3 scripts/release_digests.py --openroad $(OPENROAD)
release-digests:
	$(RELEASE_DIGESTS) compare --run $(RELEASE_RUN) --work $(WORK)

# Normalized digests of a run's build into runs/release_digests.csv, for example
# make release-digests-record RELEASE_RUN=clean-15 WORK=/var/cache/gemsbok-clean15/build/orfs
release-digests-record:
	$(RELEASE_DIGESTS) record --run $(RELEASE_RUN) --work $(WORK) \
	  --note "scripts/release_digests.py record from the run's build folder"

# It must name a GDS with one byte changed outside its date records, a synthesis
# netlist with one gate changed and a database with one cell moved one site
# (pcs_port), and nothing else. It must pass a GDS with new dates and a netlist
# from another clone folder (pcs_top).
DIGEST_CASES ?= build/cases/release_digests
release-digests-bad:
	rm -rf $(DIGEST_CASES)
	mkdir -p $(DIGEST_CASES)
	python3 tests/cases/bad_release_digests.py --openroad $(OPENROAD) --work $(WORK) --out $(DIGEST_CASES)/work \
	  > $(DIGEST_CASES)/plant.log
	$(RELEASE_DIGESTS) record --plain --run untouched --work $(WORK) \
	  --table $(DIGEST_CASES)/digests.csv > $(DIGEST_CASES)/record.log
	$(RELEASE_DIGESTS) compare --run untouched --work $(DIGEST_CASES)/work \
	  --table $(DIGEST_CASES)/digests.csv --digests $(DIGEST_CASES)/digests.csv > $(DIGEST_CASES)/bad.log; test $$? -eq 1
	grep -E "^FAIL digest pcs_port 6_final.gds:dates_zeroed: .* differs from run untouched's, recorded [0-9a-f]{64}, build [0-9a-f]{64}$$" \
	  $(DIGEST_CASES)/bad.log
	grep -E "^FAIL digest pcs_port 1_2_yosys.v:sources_removed: .* differs from run untouched's, recorded [0-9a-f]{64}, build [0-9a-f]{64}$$" \
	  $(DIGEST_CASES)/bad.log
	grep -E "^FAIL digest pcs_port 6_final.odb:access_points_sorted: .* differs from run untouched's, recorded [0-9a-f]{64}, build [0-9a-f]{64}$$" \
	  $(DIGEST_CASES)/bad.log
	test "$$(grep -c "^FAIL" $(DIGEST_CASES)/bad.log)" -eq 3
	grep -E "^same pcs_top 6_final.gds:dates_zeroed [0-9a-f]{64} run untouched \(plain digest differs\)$$" $(DIGEST_CASES)/bad.log
	grep -E "^same pcs_top 1_2_yosys.v:sources_removed [0-9a-f]{64} run untouched \(plain digest differs\)$$" $(DIGEST_CASES)/bad.log
	grep -E "^same pcs_top 6_final.odb:access_points_sorted [0-9a-f]{64} run untouched \(plain digest the same too\)$$" \
	  $(DIGEST_CASES)/bad.log
	grep "^RELEASE DIGESTS FAIL: 3 of 15 files differ" $(DIGEST_CASES)/bad.log
