# Release 3.1: the list-full flag in bit 54, a metal-only functional ECO on the four-candidate derivative. The
# patch is applied to a copy of the derivative's patched tree, and the copy's cases are written again by its
# own generator. This file holds the copy and its tests; eco/release_3_1_layout.mk holds the change's layout.
R31_NAME = release_3_1
R31_DIR = $(BUILD)/$(R31_NAME)
R31_TREE = $(R31_DIR)/tree
R31_PATCH = eco/$(R31_NAME).patch
R31_CONFIG = signoff/$(DESIGN)_3_1.toml

# the derivative's copy that the patch applies to
R31_BASE_DIR = $(K4_DIR)
R31_BASE_TREE = $(R31_BASE_DIR)/tree

# the files that the copy takes from the tree
R31_SOURCES = $(sort $(K4_SOURCES) $(R31_PATCH) eco/$(R31_NAME).mk eco/design_json.py)

.PHONY: r31_tree r31_test r31_check

r31_tree: $(R31_DIR)/design.json

# patched copy of the derivative's copy, with the cases written again by its own generator
$(R31_DIR)/tree.sha256: $(R31_SOURCES) $(R31_BASE_DIR)/tree.sha256 FORCE
	$(call update_stamp,$^,patch generate release 3.1 on $(R31_BASE_TREE))

$(R31_DIR)/design.json: $(R31_DIR)/tree.sha256 $(R31_BASE_DIR)/design.json eco/design_json.py
	rm -rf $(R31_TREE)
	mkdir -p $(R31_TREE)
	rsync -a --exclude /build $(R31_BASE_TREE)/ $(R31_TREE)/
	patch -p1 -d $(R31_TREE) --no-backup-if-mismatch -s < $(R31_PATCH)
	cd $(R31_TREE) && touch -r $(abspath $(R31_PATCH)) $$(sed -n 's|^+++ b/||p' $(abspath $(R31_PATCH)))
	cd $(R31_TREE) && python3 model/gen_cases.py > $(abspath $(R31_DIR))/gen_cases.log
	python3 eco/design_json.py $(R31_TREE) $@

# model tests of the copy, and its cases against release 3.0's: bit 54 alone may differ in the runs that
# release 3.1 keeps, and the runs changed for its tests follow the model
r31_test: $(R31_DIR)/design.json
	cd $(R31_TREE) && python3 -m pytest -q tests
	python3 scripts/compare_3_1_cases.py --before $(R31_BASE_TREE) --after $(R31_TREE)
	K4_TREE=$(abspath $(R31_BASE_TREE)) R31_TREE=$(abspath $(R31_TREE)) python3 -m pytest -q eco/tests

# the same and the copy's bench, for continuous integration; coverage, mutants and the planted faults are left
# to the whole sign-off
r31_check: r31_test
	signoff run $(R31_CONFIG) -D build=$(BUILD) --only lock,design,bench --out $(R31_DIR)/signoff_check \
	  -j $(THREADS)
