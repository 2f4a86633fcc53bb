algenib_default_goal := $(.DEFAULT_GOAL)

ALGENIB_BUILD := build/algenib
ALGENIB_VIEWS := $(ALGENIB_BUILD)/views
ALGENIB_THREADS := 4
ALGENIB_CPUS ?= 0-3
ALGENIB_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref

# Core height from 52% utilization on the netlists of RTL freeze (flow/die_height.py,
# make check-utilization): 256 rows, and a die of 6,480 x 1,690.56 um.
ALGENIB_CORE_HEIGHT := 967.68

# The partition's database is only read here. It is rebuilt by its own level
# (make place), so it is no prerequisite: its content hash decides when the
# views are written again.
ALGENIB_PARTITION_DB ?= build/beam_channel/final.odb
ALGENIB_PARTITION_SDC ?= constraints/beam_channel_func.sdc
ALGENIB_PARTITION_SPEF ?= build/beam_channel/final.spef

ALGENIB_SRAM_LIBS = $(foreach macro,RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist,$(ALGENIB_KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
ALGENIB_RTL = $(shell tclsh flow/rtl_files.tcl algenib)

ALGENIB_OPENROAD = BUILD=$(ALGENIB_BUILD) SETTINGS=flow/algenib/settings.tcl FLOW_DIR=flow \
	THREADS=$(ALGENIB_THREADS) CORE_HEIGHT=$(ALGENIB_CORE_HEIGHT) SDC=constraints/algenib_func.sdc \
	taskset -c $(ALGENIB_CPUS) openroad -exit -no_init -threads $(ALGENIB_THREADS)
ALGENIB_SETTINGS := flow/algenib/settings.tcl flow/common.tcl
ALGENIB_VIEW_FILES := $(ALGENIB_VIEWS)/beam_channel.lef $(foreach corner,slow typ fast,$(ALGENIB_VIEWS)/beam_channel_$(corner).lib)

.PHONY: algenib-synth algenib-views algenib-floorplan algenib-pdn algenib-place algenib-report algenib-picture

algenib-synth: $(ALGENIB_BUILD)/1_synth.v
algenib-views: $(ALGENIB_VIEW_FILES)
algenib-floorplan: $(ALGENIB_BUILD)/2_1_floorplan.odb
algenib-pdn: $(ALGENIB_BUILD)/2_floorplan.odb
algenib-place: $(ALGENIB_BUILD)/3_place.odb
algenib-report: $(ALGENIB_BUILD)/reports/3_place_timing.rpt
algenib-picture: $(ALGENIB_BUILD)/reports/placed.png

$(ALGENIB_BUILD)/hash/1_synth.md5: FORCE
	$(call update_hash,$(ALGENIB_RTL) flow/algenib/synth.tcl flow/rtl_files.tcl,$(ALGENIB_SRAM_LIBS))

# the top's synthesis of the RTL files $(2) into the folder $(1), also for the reference netlist of a later metal change
define algenib_synth
	mkdir -p $(1)/logs $(1)/reports
	OUT=$(1) SLOW_LIB=$(ALGENIB_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	MACRO_LIBS="$(ALGENIB_KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib $(ALGENIB_SRAM_LIBS)" \
	RTL_FILES="$(2)" CLOCK_PERIOD_PS=8695 \
	taskset -c $(ALGENIB_CPUS) yosys -c flow/algenib/synth.tcl -q -l $(1)/logs/synth.log
endef

$(ALGENIB_BUILD)/1_synth.v: $(ALGENIB_BUILD)/hash/1_synth.md5
	$(call algenib_synth,$(ALGENIB_BUILD),$(ALGENIB_RTL))

# partition views: the abstract, then one timing view per corner, each in its own session
$(ALGENIB_BUILD)/hash/partition.md5: FORCE
	@test -f $(ALGENIB_PARTITION_DB) || { echo "no $(ALGENIB_PARTITION_DB): run make place LEVEL=beam_channel first"; exit 1; }
	$(call update_hash,$(ALGENIB_PARTITION_DB) $(ALGENIB_PARTITION_SDC) $(wildcard $(ALGENIB_PARTITION_SPEF)) flow/algenib/partition_views.tcl)

$(ALGENIB_VIEWS)/beam_channel.lef: $(ALGENIB_BUILD)/hash/partition.md5
	mkdir -p $(ALGENIB_VIEWS) $(ALGENIB_BUILD)/logs
	OUT=$(ALGENIB_VIEWS) THREADS=$(ALGENIB_THREADS) VIEW=lef PARTITION_DB=$(ALGENIB_PARTITION_DB) \
	taskset -c $(ALGENIB_CPUS) openroad -exit -no_init -threads $(ALGENIB_THREADS) flow/algenib/partition_views.tcl > $(ALGENIB_BUILD)/logs/partition_lef.log 2>&1

$(ALGENIB_VIEWS)/beam_channel_%.lib: $(ALGENIB_BUILD)/hash/partition.md5
	mkdir -p $(ALGENIB_VIEWS) $(ALGENIB_BUILD)/logs
	OUT=$(ALGENIB_VIEWS) THREADS=$(ALGENIB_THREADS) VIEW=$* PARTITION_DB=$(ALGENIB_PARTITION_DB) \
	PARTITION_SDC=$(ALGENIB_PARTITION_SDC) PARTITION_SPEF=$(ALGENIB_PARTITION_SPEF) \
	taskset -c $(ALGENIB_CPUS) openroad -exit -no_init -threads $(ALGENIB_THREADS) flow/algenib/partition_views.tcl > $(ALGENIB_BUILD)/logs/partition_$*.log 2>&1

# each stage reruns when the content of its inputs changes
$(ALGENIB_BUILD)/hash/2_1_floorplan.md5: $(ALGENIB_BUILD)/1_synth.v $(ALGENIB_VIEW_FILES) FORCE
	$(call update_hash,$(ALGENIB_BUILD)/1_synth.v $(ALGENIB_VIEW_FILES) $(ALGENIB_VIEW_FILES:.lib=.latency) flow/algenib/floorplan.tcl $(ALGENIB_SETTINGS) constraints/algenib_func.sdc,$(ALGENIB_CORE_HEIGHT))

$(ALGENIB_BUILD)/2_1_floorplan.odb: $(ALGENIB_BUILD)/hash/2_1_floorplan.md5
	$(ALGENIB_OPENROAD) -log $(ALGENIB_BUILD)/logs/floorplan.log flow/algenib/floorplan.tcl > /dev/null

$(ALGENIB_BUILD)/hash/2_floorplan.md5: $(ALGENIB_BUILD)/2_1_floorplan.odb FORCE
	$(call update_hash,$< flow/algenib/pdn.tcl $(ALGENIB_SETTINGS),$(ALGENIB_CORE_HEIGHT))

$(ALGENIB_BUILD)/2_floorplan.odb: $(ALGENIB_BUILD)/hash/2_floorplan.md5
	$(ALGENIB_OPENROAD) -log $(ALGENIB_BUILD)/logs/pdn.log flow/algenib/pdn.tcl > /dev/null

$(ALGENIB_BUILD)/hash/3_place.md5: $(ALGENIB_BUILD)/2_floorplan.odb FORCE
	$(call update_hash,$< flow/algenib/place.tcl flow/tie_share.tcl flow/spare_cells.tcl $(ALGENIB_SETTINGS) constraints/algenib_func.sdc,$(ALGENIB_CORE_HEIGHT))

$(ALGENIB_BUILD)/3_place.odb: $(ALGENIB_BUILD)/hash/3_place.md5
	$(ALGENIB_OPENROAD) -log $(ALGENIB_BUILD)/logs/place.log flow/algenib/place.tcl > /dev/null

$(ALGENIB_BUILD)/reports/3_place_timing.rpt: $(ALGENIB_BUILD)/3_place.odb flow/algenib/report.tcl constraints/algenib_func.sdc
	STAGE=3_place $(ALGENIB_OPENROAD) -log $(ALGENIB_BUILD)/logs/report.log flow/algenib/report.tcl > /dev/null
	grep -E "^setup|^worst|^tns|utilization" $(ALGENIB_BUILD)/logs/report.log

# layout picture from the placed DEF, drawn by KLayout's Python module
ALGENIB_PYTHON ?= $(or $(PYTHON_EXE),python3)
$(ALGENIB_BUILD)/reports/placed.png: $(ALGENIB_BUILD)/3_place.odb flow/algenib/picture.py flow/gds/layout_picture.py
	$(ALGENIB_PYTHON) flow/algenib/picture.py $(ALGENIB_BUILD)/3_place.def $@

# the including Makefile keeps its own default goal
.DEFAULT_GOAL := $(algenib_default_goal)
