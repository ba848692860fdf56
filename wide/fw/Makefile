ROOT := ..
# A case with an image of its own (image.hex) is a bench program for the sequencer, run on the bench only.
OWN_IMAGE := $(patsubst $(ROOT)/%/image.hex,%,$(wildcard $(ROOT)/tests/cases/*/image.hex))
CASES := $(filter-out $(OWN_IMAGE),$(patsubst $(ROOT)/%/coef.hex,%,$(wildcard $(ROOT)/tests/cases/*/coef.hex)))
BROKEN := build/fw/h264_broken.hex

.PHONY: all images check test-check

# The images are committed, so the check compares them with what their sources assemble to.
all:
	cd $(ROOT) && python3 -m fw.asm --all

images:
	cd $(ROOT) && python3 -m fw.asm --all --check

check: images
	cd $(ROOT) && python3 -m fw.iss --tables
	cd $(ROOT) && python3 -m fw.iss --check $(CASES)

# The check must fail on an image whose I_NxN macroblocks send no intra mode record.
test-check: images
	cd $(ROOT) && mkdir -p $(dir $(BROKEN)) && python3 -m fw.broken fw/h264.hex $(BROKEN)
	cd $(ROOT) && if python3 -m fw.iss --check tests/cases/workload --image $(BROKEN); then \
	    echo "test-check: FAIL, the broken image passed"; exit 1; \
	else echo "test-check: PASS, the broken image was caught"; fi
