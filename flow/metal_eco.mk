BASE_BUILD ?= build
ECO_BUILD ?= build/algenib_eco
RELEASE ?= 1.3
RELEASE_SUMS ?= eco/release_$(subst .,_,$(RELEASE)).md5
RELEASE_FILES := $(foreach level,beam_channel algenib,$(foreach kind,odb def gds,$(level)/final.$(kind)))
MASK_LAYERS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp

.PHONY: release-checksums check-base check-base-wrong eco-gds check-masks check-masks-wrong \
	check-eco-unchanged check-eco-metal2

# A metal change starts from a released base: its final database, DEF and GDS at both levels must match the
# checksums that make release-checksums wrote on the release's own build. Run that once, on the build of the
# release alone, since the file is the reference of every later check.
release-checksums:
	@mkdir -p $(dir $(RELEASE_SUMS))
	@{ echo "# written by make release-checksums on the build of release $(RELEASE)"; \
		cd $(BASE_BUILD) && md5sum $(RELEASE_FILES); } > $(RELEASE_SUMS).new
	@mv $(RELEASE_SUMS).new $(RELEASE_SUMS)
	@cat $(RELEASE_SUMS)

# A release rebuilds byte for byte only at its thread counts, which are pinned by THREADS ?= 6 in the
# Makefile for the partition and ALGENIB_THREADS := 4 in flow/algenib.mk for the top. make ci sets both to
# 2, which is harmless there because CI builds no routed base. A missing checksum file fails the check.
# $(call check_base,FOLDER,SUMS)
define check_base
	@test -s $(2) || { echo "FAIL base: no checksums of release $(RELEASE) in $(2)"; exit 1; }
	@cd $(1) && md5sum --quiet --check $(abspath $(2)) || { \
		echo "FAIL base: $(1) is not release $(RELEASE) in the files listed above. The base rebuilds byte for byte only at \
THREADS=6 for the partition and ALGENIB_THREADS=4 for the top (this make has THREADS=$(THREADS) and \
ALGENIB_THREADS=$(ALGENIB_THREADS))."; exit 1; }
	@echo "base $(1) matches release $(RELEASE) in $(words $(RELEASE_FILES)) files"
endef

check-base:
	$(call check_base,$(BASE_BUILD),$(RELEASE_SUMS))

# The check must fail on a base whose top DEF differs by one line. It takes the checksums of the build at hand
# as the release's, so that it runs on any routed build, before or after a release.
BASE_WRONG := build/check_base_wrong

check-base-wrong:
	@rm -rf $(BASE_WRONG) && mkdir -p $(BASE_WRONG)/beam_channel $(BASE_WRONG)/algenib
	@cd $(BASE_BUILD) && md5sum $(RELEASE_FILES) > $(abspath $(BASE_WRONG))/release.md5
	@for file in $(RELEASE_FILES); do ln -s $(abspath $(BASE_BUILD))/$$file $(BASE_WRONG)/$$file; done
	@rm $(BASE_WRONG)/algenib/final.def
	@{ cat $(BASE_BUILD)/algenib/final.def; echo "# one line more"; } > $(BASE_WRONG)/algenib/final.def
	@if $(MAKE) --no-print-directory check-base BASE_BUILD=$(BASE_WRONG) RELEASE_SUMS=$(BASE_WRONG)/release.md5 \
		> $(BASE_WRONG)/check.log 2>&1; then \
		echo "check-base passed a changed base"; exit 1; \
	fi
	@grep -qx "algenib/final.def: FAILED" $(BASE_WRONG)/check.log || { echo "check-base did not name algenib/final.def"; exit 1; }
	@grep -q "^FAIL base: .*only at THREADS=6 for the partition and ALGENIB_THREADS=4 for the top" $(BASE_WRONG)/check.log \
		|| { echo "check-base did not give the release's thread counts"; exit 1; }
	@test "$$(grep -c ': FAILED' $(BASE_WRONG)/check.log)" = 1 || { echo "check-base failed unchanged files"; exit 1; }
	@grep "FAIL" $(BASE_WRONG)/check.log
	@echo "check-base rejected the changed base"

# An ECO starts from a base that matches the release, and its own rules depend on this file too. The check
# runs on every make, and the file changes only with the checksums or the base folder.
ECO_BASE_CHECK := $(ECO_BUILD)/hash/base.md5

$(ECO_BASE_CHECK): $(addprefix $(BASE_BUILD)/,$(RELEASE_FILES)) FORCE
	$(call check_base,$(BASE_BUILD),$(RELEASE_SUMS))
	$(call update_hash,$(RELEASE_SUMS),$(abspath $(BASE_BUILD)))

# the base's top and the ECO's streamed alike, against the base's partition
# $(call eco_stream,DEF,OUT)
define eco_stream
	@mkdir -p $(ECO_BUILD)/reports
	$(ALGENIB_STREAM) --lef $(BASE_BUILD)/algenib/views/beam_channel.lef \
		--block beam_channel=$(BASE_BUILD)/beam_channel/final.gds \
		--def $(1) --top algenib --out $(2) --report $(ECO_BUILD)/reports/$(notdir $(basename $(2))).txt > /dev/null
endef

$(ECO_BUILD)/base_stream.gds: $(ECO_BASE_CHECK) flow/gds/stream.py
	$(call eco_stream,$(BASE_BUILD)/algenib/final.def,$@)

$(ECO_BUILD)/stream.gds: $(ECO_BUILD)/final.def $(ECO_BASE_CHECK) flow/gds/stream.py
	$(call eco_stream,$<,$@)

$(ECO_BUILD)/seal.gds: $(ECO_BUILD)/stream.gds flow/gds/seal.py
	$(GDS_PYTHON) flow/gds/seal.py --gds $< --top algenib --out $@

# changed layers, from the two streams
$(ECO_BUILD)/fill_layers.txt: $(ECO_BUILD)/base_stream.gds $(ECO_BUILD)/stream.gds flow/eco/compare_masks.py
	@$(GDS_PYTHON) flow/eco/compare_masks.py --base $< --revision $(ECO_BUILD)/stream.gds --top algenib \
		--layers $(MASK_LAYERS) --block beam_channel --fill-layers $@ \
		--report $(ECO_BUILD)/reports/stream_compare.txt > /dev/null \
		|| { grep "^FAIL" $(ECO_BUILD)/reports/stream_compare.txt; exit 1; }
	@grep -E "^(base layers|metal and via layers|metals to fill)" $(ECO_BUILD)/reports/stream_compare.txt

# Fill is placed per layer, flat in the top, so only the changed metals are filled again and every other
# fill layer, Activ and GatPoly included, is copied from the base. A full refill would not keep Activ and
# GatPoly, because their fill avoids every instance in the top, vias included, and a new via removes a box.
$(ECO_BUILD)/refill.gds: $(ECO_BUILD)/stream.gds $(ECO_BUILD)/seal.gds $(ECO_BUILD)/fill_layers.txt flow/gds/fill.py
	$(ALGENIB_FILL) --in $< --seal $(ECO_BUILD)/seal.gds --out $@ --layers "$$(cat $(ECO_BUILD)/fill_layers.txt)" \
		> $(ECO_BUILD)/reports/gds_fill.txt
	@cat $(ECO_BUILD)/reports/gds_fill.txt

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/refill.gds $(ECO_BUILD)/fill_layers.txt $(BASE_BUILD)/algenib/final.gds flow/eco/keep_fill.py
	$(GDS_PYTHON) flow/eco/keep_fill.py --base $(BASE_BUILD)/algenib/final.gds --refilled $< \
		--layers "$$(cat $(ECO_BUILD)/fill_layers.txt)" --top algenib --out $@ > $(ECO_BUILD)/reports/keep_fill.txt
	@cat $(ECO_BUILD)/reports/keep_fill.txt

eco-gds: $(ECO_BUILD)/final.gds

# masks of the ECO against the release
check-masks: $(ECO_BUILD)/final.gds
	$(GDS_PYTHON) flow/eco/compare_masks.py --base $(BASE_BUILD)/algenib/final.gds --revision $< --top algenib \
		--layers $(MASK_LAYERS) --block beam_channel --report $(ECO_BUILD)/reports/mask_compare.txt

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

# the ECO's GDS and mask steps on two stand-ins for its database: the base unchanged, and the base with one
# Metal2 segment added
ECO_TESTS := build/eco_tests

check-eco-unchanged:
	@mkdir -p $(ECO_TESTS)/unchanged
	cp -p $(BASE_BUILD)/algenib/final.odb $(ECO_TESTS)/unchanged/final.odb
	$(MAKE) --no-print-directory check-masks ECO_BUILD=$(ECO_TESTS)/unchanged
	@test -z "$$(tr -d '\n' < $(ECO_TESTS)/unchanged/fill_layers.txt)" || { echo "a layer was filled again"; exit 1; }
	@grep -qx "metal and via layers that differ: none" $(ECO_TESTS)/unchanged/reports/mask_compare.txt \
		|| { echo "the unchanged ECO differs from the base"; exit 1; }
	@echo "the unchanged ECO has the base's masks on every layer"

check-eco-metal2:
	@mkdir -p $(ECO_TESTS)/metal2
	DB=$(BASE_BUILD)/algenib/final.odb OUT=$(ECO_TESTS)/metal2/final.odb.new taskset -c $(GDS_CPUS) \
		$(OPENROAD) tests/cases/eco_metal2.tcl > $(ECO_TESTS)/metal2/change.log 2>&1
	@grep "^Metal2 segment" $(ECO_TESTS)/metal2/change.log
	@cmp -s $(ECO_TESTS)/metal2/final.odb.new $(ECO_TESTS)/metal2/final.odb \
		&& rm $(ECO_TESTS)/metal2/final.odb.new || mv $(ECO_TESTS)/metal2/final.odb.new $(ECO_TESTS)/metal2/final.odb
	$(MAKE) --no-print-directory check-masks ECO_BUILD=$(ECO_TESTS)/metal2
	@test "$$(cat $(ECO_TESTS)/metal2/fill_layers.txt)" = Metal2 || { echo "filled again: $$(cat $(ECO_TESTS)/metal2/fill_layers.txt)"; exit 1; }
	@test "$$(grep -c ' fill ' $(ECO_TESTS)/metal2/reports/gds_fill.txt)" = 1 || { echo "fill.py filled more than Metal2"; exit 1; }
	@grep -qx "metal and via layers that differ: Metal2.drawing 10/0, Metal2.filler 10/22" \
		$(ECO_TESTS)/metal2/reports/mask_compare.txt || { echo "more than Metal2 differs"; exit 1; }
	@echo "the Metal2 change differs from the base on Metal2 alone, and only Metal2 was filled again"
