ROOT := ..
# A case with an image of its own (image.hex) is a bench program for the sequencer, run on the bench only.
OWN_IMAGE := $(patsubst $(ROOT)/%/image.hex,%,$(wildcard $(ROOT)/tests/cases/*/image.hex))
CASES := $(filter-out $(OWN_IMAGE),$(patsubst $(ROOT)/%/coef.hex,%,$(wildcard $(ROOT)/tests/cases/*/coef.hex)))
BROKEN := build/fw/h264_broken.hex

.PHONY: all images cases check test-check

# The images and the firmware's own cases are committed, so the check compares them with what their
# generators write before it runs every case.
all:
	cd $(ROOT) && python3 -m fw.asm --all

images:
	cd $(ROOT) && python3 -m fw.asm --all --check

cases: images
	cd $(ROOT) && python3 -m fw.cases --check
	cd $(ROOT) && python3 -m fw.isa_case --check

check: cases
	cd $(ROOT) && python3 -m fw.iss --tables
	cd $(ROOT) && python3 -m fw.iss --check $(CASES)

# The check must fail on an image whose I_NxN macroblocks send no intra mode record, and on one whose
# first 4x4 sub-partition MVD of index 1 or 2 names the other index.
test-check: images
	@mkdir -p $(ROOT)/$(dir $(BROKEN))
	@status=0; \
	for fault in "modes workload" "partition fw_partitions"; do \
	    set -- $$fault; \
	    (cd $(ROOT) && python3 -m fw.broken fw/h264.hex $(BROKEN) $$1) || status=1; \
	    if (cd $(ROOT) && python3 -m fw.iss --check tests/cases/$$2 --image $(BROKEN)); then \
	        echo "test-check: FAIL, the image with the fault $$1 passed $$2"; status=1; \
	    else echo "test-check: PASS, the image with the fault $$1 was caught on $$2"; fi; \
	done; \
	exit $$status
