REVISION1_BUILD := build/algenib_rev1
REVISION1_SOURCE := $(REVISION1_BUILD)/src
REVISION1_PATCH := eco/revision1.patch
REVISION1_COPIED = $(sort $(wildcard rtl/* tb/* model/*.py tests/cases/*))
REVISION1_RTL = $(patsubst rtl/%,$(REVISION1_SOURCE)/rtl/%,$(ALGENIB_RTL))

.PHONY: revision1-source revision1-synth ci-function-revision1 check-revision1-bench-wrong

revision1-source: $(REVISION1_SOURCE)/patched
revision1-synth: $(REVISION1_BUILD)/1_synth.v

# Revision 1 leaves rtl/, tb/, model/ and tests/cases/ as released and patches a copy of them. Fuzz 0 makes a
# patch that no longer fits the released sources fail here.
$(REVISION1_BUILD)/hash/source.md5: FORCE
	$(call update_hash,$(REVISION1_PATCH) $(REVISION1_COPIED))

$(REVISION1_SOURCE)/patched: $(REVISION1_BUILD)/hash/source.md5
	rm -rf $(REVISION1_SOURCE)
	mkdir -p $(REVISION1_SOURCE)/tests
	cp -r rtl tb model $(REVISION1_SOURCE)/
	cp -r tests/cases $(REVISION1_SOURCE)/tests/
	patch -d $(REVISION1_SOURCE) -p1 -F 0 -s --no-backup-if-mismatch < $(REVISION1_PATCH)
	touch $@

# reference netlist for equivalence: the top's synthesis script and settings on the patched RTL
$(REVISION1_BUILD)/hash/1_synth.md5: $(REVISION1_SOURCE)/patched FORCE
	$(call update_hash,$(REVISION1_RTL) flow/algenib/synth.tcl flow/rtl_files.tcl,$(ALGENIB_SRAM_LIBS))

$(REVISION1_BUILD)/1_synth.v: $(REVISION1_BUILD)/hash/1_synth.md5
	$(call algenib_synth,$(REVISION1_BUILD),$(REVISION1_RTL))

# landing checks: the patched bench on the patched RTL, and on the released RTL, where it must fail
ci-function: ci-function-revision1
ci-checks: check-revision1-bench-wrong

ci-function-revision1: $(REVISION1_SOURCE)/patched
	$(SIGNOFF) signoff/algenib_rev1.toml --only design,bench -j $(CI_SIGNOFF_JOBS) --out build/ci/algenib_rev1_function

# The reset_core run holds both the sequence number and the REVISION checks. It goes on past the usual 20 errors
# here, so that it reaches the REVISION reads.
REVISION1_WRONG := $(REVISION1_BUILD)/wrong
REVISION1_WRONG_LOG = $(REVISION1_WRONG)/signoff/bench/run.test=reset_core*.log

check-revision1-bench-wrong: $(REVISION1_SOURCE)/patched
	@rm -rf $(REVISION1_WRONG) && mkdir -p $(REVISION1_WRONG)
	sed 's#"$(REVISION1_SOURCE)/rtl/#"rtl/#; s#"+test=reset_core #"+test=reset_core +max_errors=100000 #' \
		designs/algenib_rev1.json > $(REVISION1_WRONG)/design.json
	sed 's#^design = .*#design = "$(REVISION1_WRONG)/design.json"#' \
		signoff/algenib_rev1.toml > $(REVISION1_WRONG)/algenib_rev1_wrong.toml
	@if $(SIGNOFF) $(REVISION1_WRONG)/algenib_rev1_wrong.toml --only bench -j $(CI_SIGNOFF_JOBS) \
		--out $(REVISION1_WRONG)/signoff > $(REVISION1_WRONG)/signoff.log 2>&1; then \
		echo "the revision 1 bench passed the revision 0 RTL"; exit 1; \
	fi
	@grep -q "^error: event .* carries sequence number 0, expected 1 " $(REVISION1_WRONG_LOG) \
		|| { echo "the revision 1 bench missed the sequence numbers"; exit 1; }
	@grep -q "^error: REVISION reads 00000000 in a read " $(REVISION1_WRONG_LOG) \
		|| { echo "the revision 1 bench missed REVISION"; exit 1; }
	@grep -h -m 3 "^error:" $(REVISION1_WRONG_LOG)
	@echo "the revision 1 bench rejected the revision 0 RTL"
