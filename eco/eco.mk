# release 1.2 source: the files of release 1.1 that the patch touches, copied
# to build/eco/source and patched there, with the design file that the
# generator checks its fault runs against. The bench programs of release 1.2
# are not in the patch, because they are written here by the patched
# generator into build/eco/source/tests/cases.

ECO_PATCH := eco/ring_overwrite.patch
ECO_DESIGN := designs/shiso_ckpt_eco.json
ECO_SOURCE := build/eco/source
ECO_FILES = $(shell sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' $(ECO_PATCH))
ECO_INPUTS = $(ECO_PATCH) $(ECO_FILES) $(ECO_DESIGN) eco/eco.mk

.PHONY: eco-source

eco-source: $(ECO_SOURCE)/done

build/eco/source.sha256: $(ECO_INPUTS) FORCE
	$(call hash_inputs,$(ECO_INPUTS),)

# no fuzz, so that a patch that no longer fits fails here
$(ECO_SOURCE)/done: build/eco/source.sha256
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)/designs
	cp --parents $(ECO_FILES) $(ECO_SOURCE)/
	cp $(ECO_DESIGN) $(ECO_SOURCE)/designs/
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_SOURCE) < $(ECO_PATCH) \
	  || { echo "eco-source: $(ECO_PATCH) does not apply to release 1.1's files"; exit 1; }
	python3 $(ECO_SOURCE)/model/gen_cases.py --out $(ECO_SOURCE)/tests/cases
	touch $@
