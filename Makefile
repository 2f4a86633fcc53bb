THREADS ?= 6
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= /opt/eda/bin/python3
LEVEL ?= beam_channel
REPAIR_TIMING ?= 1
export THREADS PDK_ROOT FLOW_HOME

KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SLOW_LIB := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
FLOW_DIR := flow
YOSYS := yosys -q
OPENROAD := openroad -no_init -threads $(THREADS) -exit

.DELETE_ON_ERROR:
.PHONY: all picture ci ci-function ci-flow ci-early ci-checks ci-function-algenib ci-function-beam_channel \
	ci-early-beam_channel ci-early-algenib ci-gate-equiv ci-power-window ci-bench ci-top-place ci-pad-order ci-scan-shift synth floorplan scan pdn gplace place report check-floorplan check-floorplan-wrong clean-level FORCE

all: place

# levels
beam_channel_TOP := beam_channel
beam_channel_RTL := $(shell tclsh flow/rtl_files.tcl beam_channel designs/beam_channel.json)
beam_channel_MACRO_LIBS := $(KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_512x16_c2_bm_bist_slow_1p08V_125C.lib \
                           $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
beam_channel_EXTRA_LIBS :=
beam_channel_PERIOD_PS := 8695
beam_channel_SDC := constraints/beam_channel_func.sdc
beam_channel_SETTINGS := flow/beam_channel/settings.tcl
beam_channel_FLOORPLAN := flow/beam_channel/floorplan.tcl
beam_channel_PDN := flow/beam_channel/pdn.tcl

# Each stage reruns when the content of its inputs changes: its hash file is rewritten only then, and the
# stage's database depends on that file alone.
# $(call update_hash,files,words)
define update_hash
	@mkdir -p $(@D)
	@{ md5sum $(1); echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(call level_rules,LEVEL)
define level_rules
$(1)_BUILD := build/$(1)
$(1)_ENV := LEVEL=$(1) BUILD=build/$(1) FLOW_DIR=$(FLOW_DIR) SETTINGS=$$($(1)_SETTINGS) SDC=$$($(1)_SDC)
$(1)_COMMON := flow/common.tcl $$($(1)_SETTINGS)

build/$(1)/hash/1_synth.md5: FORCE
	$$(call update_hash,$$($(1)_RTL) flow/synth.tcl flow/rtl_files.tcl,$$($(1)_TOP) $$($(1)_PERIOD_PS) $$($(1)_MACRO_LIBS) $$($(1)_EXTRA_LIBS))

build/$(1)/1_synth.v: build/$(1)/hash/1_synth.md5
	@mkdir -p build/$(1)/logs
	TOP=$$($(1)_TOP) OUT=build/$(1) SLOW_LIB=$(SLOW_LIB) MACRO_LIBS="$$($(1)_MACRO_LIBS)" EXTRA_LIBS="$$($(1)_EXTRA_LIBS)" \
	RTL_FILES="$$($(1)_RTL)" CLOCK_PERIOD_PS=$$($(1)_PERIOD_PS) \
	$(YOSYS) -l build/$(1)/logs/1_synth.log -c flow/synth.tcl
	@grep -E "^ +[0-9]+ .* cells$$$$" build/$(1)/1_synth.stat.txt | tail -1

build/$(1)/hash/2_floorplan.md5: build/$(1)/1_synth.v FORCE
	$$(call update_hash,$$< $$($(1)_COMMON) $$($(1)_FLOORPLAN) $$($(1)_SDC))

build/$(1)/2_floorplan.odb: build/$(1)/hash/2_floorplan.md5
	$$($(1)_ENV) $(OPENROAD) -log build/$(1)/logs/2_floorplan.log $$($(1)_FLOORPLAN)

build/$(1)/hash/3_scan.md5: build/$(1)/2_floorplan.odb FORCE
	$$(call update_hash,$$< $$($(1)_COMMON) flow/scan_replace.tcl $$($(1)_SDC))

build/$(1)/3_scan.odb: build/$(1)/hash/3_scan.md5
	$$($(1)_ENV) $(OPENROAD) -log build/$(1)/logs/3_scan.log flow/scan_replace.tcl

build/$(1)/hash/4_pdn.md5: build/$(1)/3_scan.odb FORCE
	$$(call update_hash,$$< $$($(1)_COMMON) $$($(1)_PDN))

build/$(1)/4_pdn.odb: build/$(1)/hash/4_pdn.md5
	$$($(1)_ENV) $(OPENROAD) -log build/$(1)/logs/4_pdn.log $$($(1)_PDN)

build/$(1)/hash/5_gplace.md5: build/$(1)/4_pdn.odb FORCE
	$$(call update_hash,$$< $$($(1)_COMMON) flow/global_place.tcl flow/capture_band.tcl flow/scan_stitch.tcl flow/scan_clock.tcl flow/tie_share.tcl flow/spare_cells.tcl $$($(1)_SDC))

build/$(1)/5_gplace.odb: build/$(1)/hash/5_gplace.md5
	$$($(1)_ENV) $(OPENROAD) -log build/$(1)/logs/5_gplace.log flow/global_place.tcl

build/$(1)/hash/6_place.md5: build/$(1)/5_gplace.odb FORCE
	$$(call update_hash,$$< $$($(1)_COMMON) flow/detail_place.tcl $$($(1)_SDC),$$(REPAIR_TIMING))

build/$(1)/6_place.odb: build/$(1)/hash/6_place.md5
	$$($(1)_ENV) REPAIR_TIMING=$$(REPAIR_TIMING) $(OPENROAD) -log build/$(1)/logs/6_place.log flow/detail_place.tcl

build/$(1)/reports/%.summary.txt: build/$(1)/%.odb flow/report.tcl
	$$($(1)_ENV) STAGE=$$* $(OPENROAD) -log build/$(1)/logs/$$*_report.log flow/report.tcl
endef

-include flow/algenib.mk
-include flow/algenib_route.mk
-include flow/route.mk
-include flow/gds.mk
-include flow/metal_eco.mk
-include flow/antenna.mk
-include checks/checks.mk
-include checks/bench/bench.mk
-include flow/signoff.mk
-include flow/handoff.mk
-include flow/power.mk
-include flow/power_analysis.mk

LEVELS ?= beam_channel $(TOP_LEVELS)
$(foreach level,$(sort $(LEVELS)),$(eval $(call level_rules,$(level))))

# stages of the chosen level
synth: build/$(LEVEL)/1_synth.v
floorplan: build/$(LEVEL)/2_floorplan.odb
scan: build/$(LEVEL)/3_scan.odb
pdn: build/$(LEVEL)/4_pdn.odb
gplace: build/$(LEVEL)/5_gplace.odb
place: build/$(LEVEL)/reports/6_place.summary.txt
report: build/$(LEVEL)/reports/6_place.summary.txt

# layout picture of the placed partition
picture: build/beam_channel/reports/placed.png

build/beam_channel/reports/placed.png: build/beam_channel/6_place.odb flow/picture.py flow/write_def.tcl
	DB=$< DEF=build/beam_channel/6_place.def $(OPENROAD) flow/write_def.tcl > build/beam_channel/logs/write_def.log 2>&1
	$(PYTHON_EXE) flow/picture.py build/beam_channel/6_place.def $@ 800

# floorplan and scan targets held against the placed partition
check-floorplan: build/beam_channel/6_place.odb flow/check_floorplan.tcl
	DB=$< SETTINGS=$(beam_channel_SETTINGS) $(OPENROAD) flow/check_floorplan.tcl

# the check must fail on settings that break the plan
check-floorplan-wrong: build/beam_channel/6_place.odb flow/check_floorplan.tcl tests/cases/floorplan_wrong_settings.tcl
	@if DB=$< SETTINGS=tests/cases/floorplan_wrong_settings.tcl $(OPENROAD) flow/check_floorplan.tcl > build/beam_channel/logs/check_floorplan_wrong.log 2>&1; then \
		echo "check_floorplan passed wrong settings"; exit 1; \
	fi
	@for item in "pulse_buffer orientation" "signal layers" "chain settings"; do \
		grep -q "^FAIL $$item:" build/beam_channel/logs/check_floorplan_wrong.log || { echo "check_floorplan missed: $$item"; exit 1; }; \
	done
	@grep "^FAIL" build/beam_channel/logs/check_floorplan_wrong.log
	@echo "check_floorplan rejected the wrong settings"

# the landing checks: sign-off's function checks at both levels, the partition flow through placement
# against the plan, and each level's constraints held to the limits
SIGNOFF := signoff run

# The parts run side by side, and their output is grouped by target. The fixed core lists of the top's flow and
# the own checks give way to the cores that CI was given, so that they neither run outside them nor fail where
# cores 12 to 14 are missing. The flow takes two threads: while the other parts hold the cores, more threads
# spend their time waiting for each other in global placement.
CI_JOBS ?= 8
CI_SIGNOFF_JOBS ?= 3
CI_THREADS ?= 2
CI_CPUS = $(shell taskset -cp $$$$ | sed 's/.*: //')

ci:
	@$(MAKE) --no-print-directory -j $(CI_JOBS) --output-sync=target ci-function ci-flow ci-early ci-checks \
		THREADS=$(CI_THREADS) ALGENIB_THREADS=$(CI_THREADS) ALGENIB_CPUS=$(CI_CPUS) SIM_CPUS=$(CI_CPUS) HANDOFF_CPUS=$(CI_CPUS)

ci-function: ci-function-algenib ci-function-beam_channel

ci-function-algenib:
	$(SIGNOFF) signoff/algenib.toml --only lock,design,bench,coverage,mutants -j $(CI_SIGNOFF_JOBS) --out build/ci/algenib_function

ci-function-beam_channel:
	$(SIGNOFF) signoff/beam_channel.toml --only lock,design,bench,mutants -j $(CI_SIGNOFF_JOBS) --out build/ci/beam_channel_function

ci-flow: build/beam_channel/reports/6_place.summary.txt check-floorplan-wrong check-floorplan

# the top's views come from the placed partition here
CI_PARTITION := ALGENIB_PARTITION_DB=build/beam_channel/6_place.odb ALGENIB_PARTITION_SPEF=

ci-early: ci-early-beam_channel ci-early-algenib

ci-early-beam_channel: build/beam_channel/6_place.odb
	$(SIGNOFF) signoff/beam_channel.toml --early $< --out build/ci/beam_channel_early

ci-top-place: build/beam_channel/6_place.odb build/algenib/1_synth.v
	$(MAKE) algenib-place $(CI_PARTITION)

ci-early-algenib: ci-top-place
	$(SIGNOFF) signoff/algenib.toml --early build/algenib/3_place.odb --out build/ci/algenib_early

# the own checks that need no routed layout, each with its negative case; scan shift on the placed databases;
# the wide-space check's negative case, whose layout is its own
ci-checks: check-utilization check-utilization-wrong check-reset-x check-reset-x-wrong ci-pad-order ci-scan-shift \
	ci-gate-equiv ci-power-window ci-bench check-wide-space-wrong

ci-pad-order: ci-top-place
	$(MAKE) check-pad-order check-pad-order-wrong

ci-scan-shift: ci-top-place
	$(MAKE) check-scan-shift check-scan-shift-wrong SCAN_PARTITION_DB=build/beam_channel/6_place.odb SCAN_TOP_DB=build/algenib/3_place.odb

# formal checks of the gated units, and the power window against the workload's traffic
ci-gate-equiv:
	$(MAKE) check-gate-equiv check-gate-equiv-wrong GATE_EQUIV_CPUS=$(CI_CPUS)

ci-power-window:
	$(MAKE) check-power-window check-power-window-wrong

# the own bench: the partition's link rule and the top's merge hold and merge room, each with its negative case
ci-bench:
	$(MAKE) check-link-rule check-link-rule-wrong check-merge-hold check-merge-hold-wrong check-merge-room \
		check-merge-room-wrong SIM_CPUS=$(CI_CPUS)

clean-level:
	rm -rf build/$(LEVEL)
