# Pictures of the pcs_port ECO (revision 0x7B05), from its finished database.
# Included from the Makefile.

ECO_IMAGE = $(OPENROAD) -python -exit -no_init -no_splash -threads 1 eco/eco_image.py \
  --odb $(ECO_PORT_RESULTS)/6_final.odb --wires $(ECO_PORT_RESULTS)/eco_wires.txt
ECO_IMAGE_WINDOW = 112 56 148 75
ECO_IMAGE_CASES = build/cases/eco_image

.PHONY: eco-image eco-image-bad

eco-image:
	$(ECO_IMAGE) --cells $(ECO_PORT_RESULTS)/eco_cells.txt --out runs/pcs_port_eco_route.png --width 1000
	$(ECO_IMAGE) --cells $(ECO_PORT_RESULTS)/eco_cells.txt --out runs/pcs_port_eco_zoom.png --width 1000 \
	  --window $(ECO_IMAGE_WINDOW)

# The picture must fail on a cell list naming a spare cell the database lacks.
eco-image-bad:
	rm -rf $(ECO_IMAGE_CASES) && mkdir -p $(ECO_IMAGE_CASES)
	sed 's/ spare_023_inv1 / spare_999_inv1 /' $(ECO_PORT_RESULTS)/eco_cells.txt > $(ECO_IMAGE_CASES)/missing_cell.txt
	grep -q " spare_999_inv1 " $(ECO_IMAGE_CASES)/missing_cell.txt
	! $(ECO_IMAGE) --cells $(ECO_IMAGE_CASES)/missing_cell.txt --out $(ECO_IMAGE_CASES)/missing_cell.png \
	  > $(ECO_IMAGE_CASES)/missing_cell.log
	grep "^FAIL gate spare_999_inv1 is not in " $(ECO_IMAGE_CASES)/missing_cell.log
	test ! -f $(ECO_IMAGE_CASES)/missing_cell.png
