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
