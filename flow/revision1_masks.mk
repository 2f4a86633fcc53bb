BASE_BUILD ?= build
REVISION1_BUILD ?= build/algenib_rev1
RELEASE_SUMS := eco/release_1_1.md5
RELEASE_FILES := $(foreach level,beam_channel algenib,$(foreach kind,odb def gds,$(level)/final.$(kind)))
MASK_LAYERS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp

.PHONY: release-checksums check-base check-base-wrong revision1-gds check-masks check-masks-wrong \
	check-revision1-unchanged check-revision1-metal2

# release 1.1 checksums
# Run it once on the build of release 1.1 alone, since the file is the reference of every later check.
release-checksums:
	@{ echo "# written by make release-checksums on the build of release 1.1 (commit 49601d2)"; \
		cd $(BASE_BUILD) && md5sum $(RELEASE_FILES); } > $(RELEASE_SUMS).new
	@mv $(RELEASE_SUMS).new $(RELEASE_SUMS)
	@cat $(RELEASE_SUMS)

# Release 1.1 rebuilds byte for byte only at its thread counts, which are pinned by THREADS ?= 6 in the
# Makefile for the partition and ALGENIB_THREADS := 4 in flow/algenib.mk for the top. make ci sets both to
# 2, which is harmless there because CI builds no routed base.
# $(call check_base,FOLDER)
define check_base
	@cd $(1) && md5sum --quiet --check $(CURDIR)/$(RELEASE_SUMS) || { \
		echo "FAIL base: $(1) is not release 1.1 in the files listed above. The base rebuilds byte for byte only at \
THREADS=6 for the partition and ALGENIB_THREADS=4 for the top (this make has THREADS=$(THREADS) and \
ALGENIB_THREADS=$(ALGENIB_THREADS))."; exit 1; }
	@echo "base $(1) matches release 1.1 in $(words $(RELEASE_FILES)) files"
endef

check-base:
	$(call check_base,$(BASE_BUILD))

# the check must fail on a base whose top DEF differs by one line
BASE_WRONG := build/check_base_wrong

check-base-wrong:
	@rm -rf $(BASE_WRONG) && mkdir -p $(BASE_WRONG)/beam_channel $(BASE_WRONG)/algenib
	@for file in $(RELEASE_FILES); do ln -s $(abspath $(BASE_BUILD))/$$file $(BASE_WRONG)/$$file; done
	@rm $(BASE_WRONG)/algenib/final.def
	@{ cat $(BASE_BUILD)/algenib/final.def; echo "# one line more"; } > $(BASE_WRONG)/algenib/final.def
	@if $(MAKE) --no-print-directory check-base BASE_BUILD=$(BASE_WRONG) > $(BASE_WRONG)/check.log 2>&1; then \
		echo "check-base passed a changed base"; exit 1; \
	fi
	@grep -qx "algenib/final.def: FAILED" $(BASE_WRONG)/check.log || { echo "check-base did not name algenib/final.def"; exit 1; }
	@grep -q "^FAIL base: .*only at THREADS=6 for the partition and ALGENIB_THREADS=4 for the top" $(BASE_WRONG)/check.log \
		|| { echo "check-base did not give the release's thread counts"; exit 1; }
	@test "$$(grep -c ': FAILED' $(BASE_WRONG)/check.log)" = 1 || { echo "check-base failed unchanged files"; exit 1; }
	@grep "FAIL" $(BASE_WRONG)/check.log
	@echo "check-base rejected the changed base"

# The revision starts from a base that matches release 1.1, and the ECO's own rule depends on this file too.
# The check runs on every make, and the file changes only with the checksums or the base folder.
REVISION1_BASE_CHECK := $(REVISION1_BUILD)/hash/base.md5

$(REVISION1_BASE_CHECK): $(RELEASE_SUMS) $(addprefix $(BASE_BUILD)/,$(RELEASE_FILES)) FORCE
	$(call check_base,$(BASE_BUILD))
	$(call update_hash,$(RELEASE_SUMS),$(abspath $(BASE_BUILD)))

# both tops streamed alike, against the base's partition
# $(call revision1_stream,DEF,OUT)
define revision1_stream
	@mkdir -p $(REVISION1_BUILD)/reports
	$(ALGENIB_STREAM) --lef $(BASE_BUILD)/algenib/views/beam_channel.lef \
		--block beam_channel=$(BASE_BUILD)/beam_channel/final.gds \
		--def $(1) --top algenib --out $(2) --report $(REVISION1_BUILD)/reports/$(notdir $(basename $(2))).txt > /dev/null
endef

$(REVISION1_BUILD)/base_stream.gds: $(REVISION1_BASE_CHECK) flow/gds/stream.py
	$(call revision1_stream,$(BASE_BUILD)/algenib/final.def,$@)

$(REVISION1_BUILD)/stream.gds: $(REVISION1_BUILD)/final.def $(REVISION1_BASE_CHECK) flow/gds/stream.py
	$(call revision1_stream,$<,$@)

$(REVISION1_BUILD)/seal.gds: $(REVISION1_BUILD)/stream.gds flow/gds/seal.py
	$(GDS_PYTHON) flow/gds/seal.py --gds $< --top algenib --out $@

# changed layers, from the two streams
$(REVISION1_BUILD)/fill_layers.txt: $(REVISION1_BUILD)/base_stream.gds $(REVISION1_BUILD)/stream.gds flow/eco/compare_masks.py
	@$(GDS_PYTHON) flow/eco/compare_masks.py --base $< --revision $(REVISION1_BUILD)/stream.gds --top algenib \
		--layers $(MASK_LAYERS) --block beam_channel --fill-layers $@ \
		--report $(REVISION1_BUILD)/reports/stream_compare.txt > /dev/null \
		|| { grep "^FAIL" $(REVISION1_BUILD)/reports/stream_compare.txt; exit 1; }
	@grep -E "^(base layers|metal and via layers|metals to fill)" $(REVISION1_BUILD)/reports/stream_compare.txt

# Fill is placed per layer, flat in the top, so only the changed metals are filled again and every other
# fill layer, Activ and GatPoly included, is copied from the base. A full refill would not keep Activ and
# GatPoly, because their fill avoids every instance in the top, vias included, and a new via removes a box.
$(REVISION1_BUILD)/refill.gds: $(REVISION1_BUILD)/stream.gds $(REVISION1_BUILD)/seal.gds $(REVISION1_BUILD)/fill_layers.txt flow/gds/fill.py
	$(ALGENIB_FILL) --in $< --seal $(REVISION1_BUILD)/seal.gds --out $@ --layers "$$(cat $(REVISION1_BUILD)/fill_layers.txt)" \
		> $(REVISION1_BUILD)/reports/gds_fill.txt
	@cat $(REVISION1_BUILD)/reports/gds_fill.txt

$(REVISION1_BUILD)/final.gds: $(REVISION1_BUILD)/refill.gds $(REVISION1_BUILD)/fill_layers.txt $(BASE_BUILD)/algenib/final.gds flow/eco/keep_fill.py
	$(GDS_PYTHON) flow/eco/keep_fill.py --base $(BASE_BUILD)/algenib/final.gds --refilled $< \
		--layers "$$(cat $(REVISION1_BUILD)/fill_layers.txt)" --top algenib --out $@ > $(REVISION1_BUILD)/reports/keep_fill.txt
	@cat $(REVISION1_BUILD)/reports/keep_fill.txt

revision1-gds: $(REVISION1_BUILD)/final.gds

# masks of the revision against release 1.1
check-masks: $(REVISION1_BUILD)/final.gds
	$(GDS_PYTHON) flow/eco/compare_masks.py --base $(BASE_BUILD)/algenib/final.gds --revision $< --top algenib \
		--layers $(MASK_LAYERS) --block beam_channel --report $(REVISION1_BUILD)/reports/mask_compare.txt

# the check must fail on the base with one Activ shape of the top moved by 0.1 um, and with one Metal3 fill
# shape of the partition moved, since the partition must match on every layer
MASKS_WRONG := build/check_masks_wrong
masks_wrong = $(GDS_PYTHON) flow/eco/compare_masks.py --base $(BASE_BUILD)/algenib/final.gds --revision $(1) \
	--top algenib --layers $(MASK_LAYERS) --block beam_channel

check-masks-wrong:
	@mkdir -p $(MASKS_WRONG)
	$(GDS_PYTHON) checks/gds/move_shape.py --in $(BASE_BUILD)/algenib/final.gds --out $(MASKS_WRONG)/activ.gds \
		--cell algenib --layer 1/0 --dx 0.1
	@if $(call masks_wrong,$(MASKS_WRONG)/activ.gds) > $(MASKS_WRONG)/activ.log 2>&1; then \
		echo "compare_masks passed a moved Activ shape"; exit 1; \
	fi
	@grep -q "^FAIL base layer Activ.drawing 1/0 differs in algenib" $(MASKS_WRONG)/activ.log \
		|| { echo "compare_masks did not name Activ.drawing 1/0"; exit 1; }
	$(GDS_PYTHON) checks/gds/move_shape.py --in $(BASE_BUILD)/algenib/final.gds --out $(MASKS_WRONG)/partition.gds \
		--cell beam_channel --layer 30/22 --dx 0.1
	@if $(call masks_wrong,$(MASKS_WRONG)/partition.gds) > $(MASKS_WRONG)/partition.log 2>&1; then \
		echo "compare_masks passed a moved Metal3 shape in the partition"; exit 1; \
	fi
	@grep -q "^FAIL cell beam_channel differs on Metal3.filler 30/22" $(MASKS_WRONG)/partition.log \
		|| { echo "compare_masks did not name beam_channel's Metal3.filler 30/22"; exit 1; }
	@grep -h "^FAIL" $(MASKS_WRONG)/activ.log $(MASKS_WRONG)/partition.log
	@rm $(MASKS_WRONG)/activ.gds $(MASKS_WRONG)/partition.gds
	@echo "compare_masks rejected the moved Activ shape and the moved partition shape"

# the revision flow on two stand-ins for the ECO's database: the base unchanged, and the base with one
# Metal2 segment added
REVISION1_TESTS := build/revision1_tests

check-revision1-unchanged:
	@mkdir -p $(REVISION1_TESTS)/unchanged
	cp -p $(BASE_BUILD)/algenib/final.odb $(REVISION1_TESTS)/unchanged/final.odb
	$(MAKE) --no-print-directory check-masks REVISION1_BUILD=$(REVISION1_TESTS)/unchanged
	@test -z "$$(tr -d '\n' < $(REVISION1_TESTS)/unchanged/fill_layers.txt)" || { echo "a layer was filled again"; exit 1; }
	@grep -qx "metal and via layers that differ: none" $(REVISION1_TESTS)/unchanged/reports/mask_compare.txt \
		|| { echo "the unchanged revision differs from the base"; exit 1; }
	@echo "the unchanged revision has the base's masks on every layer"

check-revision1-metal2:
	@mkdir -p $(REVISION1_TESTS)/metal2
	DB=$(BASE_BUILD)/algenib/final.odb OUT=$(REVISION1_TESTS)/metal2/final.odb.new taskset -c $(GDS_CPUS) \
		$(OPENROAD) tests/cases/revision1_metal2.tcl > $(REVISION1_TESTS)/metal2/change.log 2>&1
	@grep "^Metal2 segment" $(REVISION1_TESTS)/metal2/change.log
	@cmp -s $(REVISION1_TESTS)/metal2/final.odb.new $(REVISION1_TESTS)/metal2/final.odb \
		&& rm $(REVISION1_TESTS)/metal2/final.odb.new || mv $(REVISION1_TESTS)/metal2/final.odb.new $(REVISION1_TESTS)/metal2/final.odb
	$(MAKE) --no-print-directory check-masks REVISION1_BUILD=$(REVISION1_TESTS)/metal2
	@test "$$(cat $(REVISION1_TESTS)/metal2/fill_layers.txt)" = Metal2 || { echo "filled again: $$(cat $(REVISION1_TESTS)/metal2/fill_layers.txt)"; exit 1; }
	@test "$$(grep -c ' fill ' $(REVISION1_TESTS)/metal2/reports/gds_fill.txt)" = 1 || { echo "fill.py filled more than Metal2"; exit 1; }
	@grep -qx "metal and via layers that differ: Metal2.drawing 10/0, Metal2.filler 10/22" \
		$(REVISION1_TESTS)/metal2/reports/mask_compare.txt || { echo "more than Metal2 differs"; exit 1; }
	@echo "the Metal2 change differs from the base on Metal2 alone, and only Metal2 was filled again"
