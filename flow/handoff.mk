handoff_default_goal := $(.DEFAULT_GOAL)

PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= /opt/eda/bin/python3
export PDK_ROOT FLOW_HOME

# The views are taken from a build that make signoff has finished: the GDS
# from build/LEVEL, the databases, netlists and parasitics that the sign-off
# command wrote from them. Nothing here rebuilds those. A metal revision of the
# top is a level of its own here, with the top's design name and constraints.
HANDOFF_BUILD ?= build
HANDOFF_OUT ?= $(HANDOFF_BUILD)/handoff
HANDOFF_CPUS ?= 14
HANDOFF_OPENROAD = taskset -c $(HANDOFF_CPUS) openroad -no_init -no_splash -threads 1 -exit
HANDOFF_STA = taskset -c $(HANDOFF_CPUS) sta -no_init -no_splash -threads 1 -exit
HANDOFF_PYTHON = taskset -c $(HANDOFF_CPUS) $(PYTHON_EXE)

handoff_corner_slow := slow_1p08V_125C
handoff_corner_typ := typ_1p20V_25C
handoff_corner_fast := fast_1p32V_m40C
handoff_levels := beam_channel algenib
handoff_revisions ?=
handoff_design = $(if $(filter $(handoff_revisions),$(1)),algenib,$(1))
handoff_layout = $(HANDOFF_BUILD)/signoff/$(1)/layout
handoff_spef = $(HANDOFF_BUILD)/signoff/$(1)/parasitics/$(handoff_corner_$(2)).spef
handoff_inputs = $(HANDOFF_BUILD)/$(1)/final.gds $(call handoff_layout,$(1))/final.odb $(call handoff_layout,$(1))/final.v \
	$(foreach corner,slow typ fast,$(call handoff_spef,$(1),$(corner))) \
	constraints/$(call handoff_design,$(1))_func.sdc constraints/$(call handoff_design,$(1))_shift.sdc

H := $(HANDOFF_OUT)
# $(call handoff_level_views,LEVEL,DESIGN)
handoff_level_views = $(H)/$(1)/$(2).gds $(H)/$(1)/$(2).lef $(H)/$(1)/$(2).v \
	$(foreach corner,slow typ fast,$(H)/$(1)/$(2)_$(corner).lib $(H)/$(1)/$(2)_$(corner).spef) \
	$(H)/$(1)/$(2)_func.sdc $(H)/$(1)/$(2)_shift.sdc
handoff_chip_views = $(H)/$(1)/algenib_flat_func.sdc $(H)/$(1)/algenib_flat_shift.sdc $(H)/$(1)/beam_channel.v $(H)/$(1)/timing_model_notes.txt
handoff_skew_reports = $(foreach corner,slow fast,$(1)/lane_skew_$(corner).rpt $(1)/output_skew_$(corner).rpt)

handoff_views = $(foreach level,$(handoff_levels),$(call handoff_level_views,$(level),$(level))) $(call handoff_chip_views,algenib)
handoff_reports = $(call handoff_skew_reports,$(H)/reports) \
	$(H)/pad_table.rst $(H)/reports/pad_order.txt $(foreach level,$(handoff_levels),$(H)/$(level)/$(level)_spares.txt)

# each revision's views and reports in a folder of its own, the files named as the release's
handoff_revision_views = $(call handoff_level_views,$(1),algenib) $(call handoff_chip_views,$(1))
handoff_read_backs = $(H)/reports/read_back.txt $(foreach revision,$(handoff_revisions),$(H)/$(revision)/reports/read_back.txt)
handoff_timings = $(H)/reports/timing.rpt $(foreach revision,$(handoff_revisions),$(H)/$(revision)/reports/timing.rpt)

.DELETE_ON_ERROR:
.PHONY: handoff handoff-views handoff-reports handoff-read-back handoff-timing check-pad-order check-pad-order-wrong \
	check-spares-wrong check-handoff-parasitics-wrong check-handoff-liberty-wrong check-handoff-revision-wrong FORCE

handoff: $(handoff_read_backs) $(handoff_timings)
	@grep -h "^lane .*limit\|^skew\|^host" $(H)/reports/lane_skew_*.rpt $(H)/reports/output_skew_*.rpt
	@grep "^func\|^shift" $(H)/reports/timing.rpt
	@for revision in $(handoff_revisions); do \
		echo "$$revision:"; \
		grep -h "^lane .*limit\|^skew\|^host" $(H)/$$revision/reports/lane_skew_*.rpt $(H)/$$revision/reports/output_skew_*.rpt; \
		grep "^func\|^shift" $(H)/$$revision/reports/timing.rpt; \
	done
	@echo "hand-off views in $(H)"

handoff-views: $(handoff_views) $(foreach revision,$(handoff_revisions),$(call handoff_revision_views,$(revision)))
handoff-reports: $(handoff_reports) $(foreach revision,$(handoff_revisions),$(call handoff_skew_reports,$(H)/$(revision)/reports))
handoff-read-back: $(handoff_read_backs)
handoff-timing: $(handoff_timings)

# each level's views are written again when the content of its inputs changes
$(H)/hash/%.md5: FORCE
	@mkdir -p $(@D) $(H)/logs
	@for file in $(call handoff_inputs,$*); do \
		test -s $$file || { echo "no $$file: run make signoff first"; exit 1; }; \
	done
	@md5sum $(call handoff_inputs,$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# copies of the signed-off layout, netlist, parasitics and constraints, and the abstract
# $(call handoff_copies,LEVEL,DESIGN)
define handoff_copies
$(H)/$(1)/$(2).gds: $(H)/hash/$(1).md5
	@mkdir -p $$(@D)
	cp $(HANDOFF_BUILD)/$(1)/final.gds $$@

$(H)/$(1)/$(2).v: $(H)/hash/$(1).md5
	@mkdir -p $$(@D)
	cp $(call handoff_layout,$(1))/final.v $$@

$(H)/$(1)/$(2)_%.spef: $(H)/hash/$(1).md5
	@mkdir -p $$(@D)
	cp $$(call handoff_spef,$(1),$$*) $$@

$(H)/$(1)/$(2)_%.sdc: constraints/$(2)_%.sdc $(H)/hash/$(1).md5
	@mkdir -p $$(@D)
	cp $$< $$@

$(H)/$(1)/$(2).lef: $(H)/hash/$(1).md5 flow/handoff/abstract.tcl
	@mkdir -p $$(@D)
	DB=$(call handoff_layout,$(1))/final.odb LEF=$$@ $(HANDOFF_OPENROAD) flow/handoff/abstract.tcl > $(H)/logs/$(1)_lef.log 2>&1
endef
$(foreach level,$(handoff_levels) $(handoff_revisions),$(eval $(call handoff_copies,$(level),$(call handoff_design,$(level)))))

# A revision takes spare cells into its logic, so only the release's levels
# have their spares listed.
define handoff_spares
# the level's spare cells, and the distance from any row to the nearest cluster
$(H)/$(1)/$(1)_spares.txt: $(H)/hash/$(1).md5 flow/handoff/spare_list.tcl
	@mkdir -p $$(@D) $(H)/reports
	DB=$(call handoff_layout,$(1))/final.odb LEVEL=$(1) REACH=150 OUT=$$@.new SUMMARY=$(H)/reports/$(1)_spares.rpt \
		$(HANDOFF_OPENROAD) flow/handoff/spare_list.tcl > $(H)/logs/$(1)_spares.log 2>&1 \
		|| { cat $(H)/reports/$(1)_spares.rpt 2>/dev/null || tail -5 $(H)/logs/$(1)_spares.log; rm -f $$@.new; exit 1; }
	mv $$@.new $$@
	@grep -v "^  " $(H)/reports/$(1)_spares.rpt
endef
$(foreach level,$(handoff_levels),$(eval $(call handoff_spares,$(level))))

$(foreach level,algenib $(handoff_revisions),$(H)/$(level)/beam_channel.v): $(H)/beam_channel/beam_channel.v
	@mkdir -p $(@D)
	cp $< $@

# partition timing models, one corner in each session, as the top's views are written
$(H)/beam_channel/beam_channel_%.lib: $(H)/hash/beam_channel.md5 flow/algenib/partition_views.tcl
	@mkdir -p $(@D) $(H)/work/beam_channel
	OUT=$(H)/work/beam_channel THREADS=1 VIEW=$* PARTITION_DB=$(call handoff_layout,beam_channel)/final.odb \
	PARTITION_SDC=constraints/beam_channel_func.sdc PARTITION_SPEF=$(call handoff_spef,beam_channel,$*) \
	$(HANDOFF_OPENROAD) flow/algenib/partition_views.tcl > $(H)/logs/beam_channel_$*_lib.log 2>&1
	cp $(H)/work/beam_channel/beam_channel_$*.lib $@

# chip timing models with the pads, on the partition's model of the same corner
# $(call handoff_chip_model,LEVEL,REPORTS), REPORTS as the notes name it within the hand-off
define handoff_chip_model
$(H)/$(1)/algenib_%.lib: $(H)/hash/$(1).md5 $(H)/beam_channel/beam_channel_%.lib flow/handoff/chip_model.tcl
	@mkdir -p $$(@D) $(H)/work/$(1)
	CORNER=$$* DB=$(call handoff_layout,$(1))/final.odb SDC=constraints/algenib_func.sdc \
	SPEF=$$(call handoff_spef,$(1),$$*) PARTITION_LIB=$(H)/beam_channel/beam_channel_$$*.lib OUT=$(H)/work/$(1)/algenib_$$*.lib \
	$(HANDOFF_OPENROAD) flow/handoff/chip_model.tcl > $(H)/logs/$(1)_$$*_lib.log 2>&1
	@tail -1 $(H)/logs/$(1)_$$*_lib.log
	cp $(H)/work/$(1)/algenib_$$*.lib $$@

$(H)/$(1)/timing_model_notes.txt: $(foreach corner,slow typ fast,$(H)/$(1)/algenib_$(corner).lib) flow/handoff/model_notes.tcl
	tclsh flow/handoff/model_notes.tcl $(H)/work/$(1) $$@ $(2)
endef
$(eval $(call handoff_chip_model,algenib,reports))
$(foreach revision,$(handoff_revisions),$(eval $(call handoff_chip_model,$(revision),$(revision)/reports)))

# pad table from the routed pad ring; the committed copy must agree with it
$(H)/pad_table.rst: $(H)/hash/algenib.md5 flow/handoff/pad_table.tcl doc/pad_table.rst
	@mkdir -p $(H)/work
	DB=$(call handoff_layout,algenib)/final.odb OUT=$(H)/work/pad_table.rst $(HANDOFF_OPENROAD) flow/handoff/pad_table.tcl > $(H)/logs/pad_table.log 2>&1
	@cmp -s $(H)/work/pad_table.rst doc/pad_table.rst || { echo "doc/pad_table.rst differs from the placed pad ring: copy $(H)/work/pad_table.rst over it"; exit 1; }
	cp $(H)/work/pad_table.rst $@

$(H)/reports/pad_order.txt: $(H)/hash/algenib.md5 flow/handoff/check_pad_order.tcl doc/specification.rst
	@mkdir -p $(@D)
	DB=$(call handoff_layout,algenib)/final.odb SPEC=doc/specification.rst $(HANDOFF_OPENROAD) flow/handoff/check_pad_order.tcl > $@.log 2>&1 \
		|| { grep "^FAIL\|rror" $@.log; exit 1; }
	grep "^PASS\|^south" $@.log > $@

# lane and output skew, one flat session for each corner
# $(call handoff_skew,LEVEL,REPORTS,LOGS)
define handoff_skew
$(2)/lane_skew_%.rpt $(2)/output_skew_%.rpt: $(H)/hash/$(1).md5 $(H)/hash/beam_channel.md5 flow/handoff/skew.tcl \
		checks/sta/flat_design.tcl checks/sta/skew_paths.tcl
	@mkdir -p $$(@D) $(3)
	CORNER=$$* LANE_REPORT=$(2)/lane_skew_$$*.rpt OUTPUT_REPORT=$(2)/output_skew_$$*.rpt \
	TOP_OUT=$(HANDOFF_BUILD)/signoff/$(1) PARTITION_OUT=$(HANDOFF_BUILD)/signoff/beam_channel CHECK_LOG_DIR=$(3) \
	TOP_NETLIST= PARTITION_NETLIST= TOP_SPEF_SLOW= TOP_SPEF_FAST= PARTITION_SPEF_SLOW= PARTITION_SPEF_FAST= SDC_FUNC= \
	$(HANDOFF_STA) flow/handoff/skew.tcl > $(3)/skew_$$*.log 2>&1 || { grep "^session error" $(3)/skew_$$*.log; exit 1; }
	@grep -q "^session done" $(3)/skew_$$*.log || { echo "skew session at $$* did not finish"; exit 1; }
endef
$(eval $(call handoff_skew,algenib,$(H)/reports,$(H)/logs))
$(foreach revision,$(handoff_revisions),$(eval $(call handoff_skew,$(revision),$(H)/$(revision)/reports,$(H)/logs/$(revision))))

# every view read back once: GDS by KLayout, abstracts, netlists and
# constraints by OpenROAD, parasitics and timing models by OpenSTA
# A revision's models carry the release's library names, and OpenSTA reads no
# second library of a name that it holds, so each revision is read back in
# sessions of its own.
$(H)/reports/read_back.txt: handoff_read_levels := $(handoff_levels)
$(H)/reports/read_back.txt: $(handoff_views) $(handoff_reports)
$(foreach revision,$(handoff_revisions),$(eval $(H)/$(revision)/reports/read_back.txt: handoff_read_levels := $(revision)))
$(foreach revision,$(handoff_revisions),$(eval $(H)/$(revision)/reports/read_back.txt: \
	$(call handoff_revision_views,$(revision)) $(call handoff_skew_reports,$(H)/$(revision)/reports)))

$(handoff_read_backs): flow/handoff/read_back.tcl flow/handoff/read_parasitics.tcl flow/handoff/read_common.tcl \
		flow/handoff/read_liberty.tcl flow/handoff/read_gds.py
	@mkdir -p $(@D)
	@rm -f $@.log
	@for view in $(foreach level,$(handoff_read_levels),$(level):$(call handoff_design,$(level))); do \
		level=$${view%:*}; \
		design=$${view#*:}; \
		$(HANDOFF_PYTHON) flow/handoff/read_gds.py $(H)/$$level/$$design.gds $$design $(H)/$$level/$$design.lef >> $@.log 2>&1 \
			|| { grep "^FAIL" $@.log || tail -5 $@.log; exit 1; }; \
		LEVEL=$$design FOLDER=$$level VIEWS=$(H) $(HANDOFF_OPENROAD) flow/handoff/read_back.tcl >> $@.log 2>&1 \
			|| { grep "^FAIL\|rror" $@.log || tail -5 $@.log; exit 1; }; \
		LEVEL=$$design FOLDER=$$level VIEWS=$(H) $(HANDOFF_STA) flow/handoff/read_parasitics.tcl >> $@.log 2>&1 \
			|| { grep "^FAIL\|rror" $@.log || tail -5 $@.log; exit 1; }; \
	done
	LIBERTY="$(foreach level,$(handoff_read_levels),$(foreach corner,slow typ fast,$(H)/$(level)/$(call handoff_design,$(level))_$(corner).lib))" \
		$(HANDOFF_STA) flow/handoff/read_liberty.tcl >> $@.log 2>&1 || { grep "^FAIL\|rror" $@.log || tail -5 $@.log; exit 1; }
	@grep "^read \|^linked\|^abstract\|^parasitics\|^PASS" $@.log > $@
	@cat $@

# the chip timed flat from the hand-off copies alone, with the chip's additions
# for flat timing, as the flat timing check times signoff's own files, at slow
# and fast in both modes
# $(call handoff_timing,LEVEL,REPORTS,LOGS,FOLDERS), FOLDERS as the report names them
handoff_timing_views = $(H)/$(1)/algenib.v $(H)/$(1)/beam_channel.v $(H)/$(1)/algenib_func.sdc $(H)/$(1)/algenib_shift.sdc \
	$(H)/$(1)/algenib_flat_func.sdc $(H)/$(1)/algenib_flat_shift.sdc \
	$(foreach corner,slow fast,$(H)/beam_channel/beam_channel_$(corner).spef) $(foreach corner,slow fast,$(H)/$(1)/algenib_$(corner).spef)

define handoff_timing
$(2)/timing.rpt: $(call handoff_timing_views,$(1)) checks/sta/flat_timing.tcl checks/sta/flat_design.tcl
	@mkdir -p $$(@D) $(3)/timing
	TOP_NETLIST=$(H)/$(1)/algenib.v PARTITION_NETLIST=$(H)/$(1)/beam_channel.v \
	TOP_SPEF_SLOW=$(H)/$(1)/algenib_slow.spef TOP_SPEF_FAST=$(H)/$(1)/algenib_fast.spef \
	PARTITION_SPEF_SLOW=$(H)/beam_channel/beam_channel_slow.spef PARTITION_SPEF_FAST=$(H)/beam_channel/beam_channel_fast.spef \
	SDC_FUNC=$(H)/$(1)/algenib_func.sdc SDC_SHIFT=$(H)/$(1)/algenib_shift.sdc \
	SDC_FLAT_FUNC=$(H)/$(1)/algenib_flat_func.sdc SDC_FLAT_SHIFT=$(H)/$(1)/algenib_flat_shift.sdc TOP_OUT=$(H)/$(1) PARTITION_OUT=$(H)/beam_channel \
	CHECK_LOG_DIR=$(3)/timing $(HANDOFF_STA) checks/sta/flat_timing.tcl > $(3)/timing.log 2>&1 \
		|| { grep "^FAIL" $(3)/timing.log || tail -5 $(3)/timing.log; exit 1; }
	@echo "chip timed flat from the hand-off netlists, SPEF and SDC in $(4), with the kit's Liberty" > $$@.new
	@grep "^func \|^shift \|^PASS\|unannotated" $(3)/timing.log >> $$@.new
	@for log in $(3)/timing/flat_timing.*.log; do \
		echo "$$$$log" | sed 's|.*flat_timing\.\(.*\)\.log|worst paths \1|' >> $$@.new; grep "^  max \|^  min " $$$$log >> $$@.new; \
	done
	@mv $$@.new $$@
	@cat $$@
endef
$(eval $(call handoff_timing,algenib,$(H)/reports,$(H)/logs,$(H)))
$(foreach revision,$(handoff_revisions),$(eval $(call handoff_timing,$(revision),$(H)/$(revision)/reports,$(H)/logs/$(revision),$(H)/$(revision) and $(H)/beam_channel)))

# pad order against the specification, in CI on the placed top
PAD_ORDER_DB ?= $(HANDOFF_BUILD)/algenib/3_place.odb
PAD_ORDER_WRONG := $(HANDOFF_BUILD)/checks_pad_order

check-pad-order:
	DB=$(PAD_ORDER_DB) SPEC=doc/specification.rst $(HANDOFF_OPENROAD) flow/handoff/check_pad_order.tcl

# the check must fail on a pad ring with two lane 1 pads swapped
check-pad-order-wrong:
	@mkdir -p $(PAD_ORDER_WRONG)
	DB=$(PAD_ORDER_DB) OUT=$(PAD_ORDER_WRONG)/swapped.odb $(HANDOFF_OPENROAD) tests/cases/pad_order_swapped.tcl > $(PAD_ORDER_WRONG)/swap.log 2>&1
	@if DB=$(PAD_ORDER_WRONG)/swapped.odb SPEC=doc/specification.rst $(HANDOFF_OPENROAD) flow/handoff/check_pad_order.tcl \
		> $(PAD_ORDER_WRONG)/check.log 2>&1; then \
		echo "check_pad_order passed a swapped pair"; exit 1; \
	fi
	@grep -q "^FAIL pad_order: .*lane1_data\[3\] and lane1_data\[2\] are swapped" $(PAD_ORDER_WRONG)/check.log \
		|| { echo "check_pad_order missed the swapped pair"; exit 1; }
	@grep "^FAIL" $(PAD_ORDER_WRONG)/check.log
	@echo "check_pad_order rejected the swapped pair"

# the spare listing must fail on a level without spares: the partition's floorplan
SPARES_WRONG := $(HANDOFF_BUILD)/checks_spares

check-spares-wrong:
	@mkdir -p $(SPARES_WRONG)
	@if DB=$(HANDOFF_BUILD)/beam_channel/2_floorplan.odb LEVEL=beam_channel REACH=150 OUT=$(SPARES_WRONG)/spares.txt \
		SUMMARY=$(SPARES_WRONG)/spares.rpt $(HANDOFF_OPENROAD) flow/handoff/spare_list.tcl > $(SPARES_WRONG)/check.log 2>&1; then \
		echo "spare_list passed a level without spares"; exit 1; \
	fi
	@grep -q "^FAIL no spare cells" $(SPARES_WRONG)/spares.rpt || { echo "spare_list missed the missing spares"; exit 1; }
	@grep "^FAIL" $(SPARES_WRONG)/spares.rpt
	@echo "spare_list rejected a level without spares"

# the parasitic read-back must fail on a partition SPEF that lost the routed net of link_valid
HANDOFF_WRONG := $(HANDOFF_BUILD)/checks_handoff_parasitics

check-handoff-parasitics-wrong: $(H)/beam_channel/beam_channel.v $(foreach corner,slow typ fast,$(H)/beam_channel/beam_channel_$(corner).spef)
	@rm -rf $(HANDOFF_WRONG) && mkdir -p $(HANDOFF_WRONG)/beam_channel
	cp $(H)/beam_channel/beam_channel.v $(H)/beam_channel/beam_channel_typ.spef $(H)/beam_channel/beam_channel_fast.spef $(HANDOFF_WRONG)/beam_channel/
	tclsh tests/cases/spef_net_removed.tcl $(H)/beam_channel/beam_channel_slow.spef $(HANDOFF_WRONG)/beam_channel/beam_channel_slow.spef link_valid
	@if LEVEL=beam_channel VIEWS=$(HANDOFF_WRONG) $(HANDOFF_STA) flow/handoff/read_parasitics.tcl > $(HANDOFF_WRONG)/check.log 2>&1; then \
		echo "read_parasitics passed a SPEF without the wire of link_valid"; exit 1; \
	fi
	@grep -q "^FAIL read_back beam_channel parasitics: .*slow: .* (net link_valid) has no parasitics" $(HANDOFF_WRONG)/check.log \
		|| { echo "read_parasitics missed the removed net"; tail -3 $(HANDOFF_WRONG)/check.log; exit 1; }
	@grep "^FAIL" $(HANDOFF_WRONG)/check.log
	@echo "read_parasitics rejected the SPEF without link_valid"

# the Liberty read-back must fail on a chip model that lost the arcs of out_data[0]
LIBERTY_WRONG := $(HANDOFF_BUILD)/checks_handoff_liberty
LIBERTY_WRONG_LEVEL ?= algenib

check-handoff-liberty-wrong: $(H)/$(LIBERTY_WRONG_LEVEL)/algenib_slow.lib
	@rm -rf $(LIBERTY_WRONG) && mkdir -p $(LIBERTY_WRONG)
	tclsh tests/cases/liberty_arc_removed.tcl $< $(LIBERTY_WRONG)/algenib_slow.lib 'out_data[0]'
	@if LIBERTY=$(LIBERTY_WRONG)/algenib_slow.lib $(HANDOFF_STA) flow/handoff/read_liberty.tcl > $(LIBERTY_WRONG)/check.log 2>&1; then \
		echo "read_liberty passed a model without the arcs of out_data[0]"; exit 1; \
	fi
	@grep -q "^FAIL read_back: .*: no timing arc on out_data\[0\]$$" $(LIBERTY_WRONG)/check.log \
		|| { echo "read_liberty missed the removed arcs"; tail -3 $(LIBERTY_WRONG)/check.log; exit 1; }
	@grep "^FAIL" $(LIBERTY_WRONG)/check.log
	@echo "read_liberty rejected the model without the arcs of out_data[0]"

# A revision's parasitic read-back must fail on its own chip SPEF when that lost the routed net of out_valid_core.
# A metal change names its level in handoff_revisions; with none, the check has nothing to read and fails.
REVISION_WRONG := $(HANDOFF_BUILD)/checks_handoff_revision
REVISION_WRONG_LEVEL ?= $(or $(firstword $(handoff_revisions)),no_revision)

check-handoff-revision-wrong: $(H)/$(REVISION_WRONG_LEVEL)/algenib.v $(H)/$(REVISION_WRONG_LEVEL)/beam_channel.v \
		$(foreach corner,slow typ fast,$(H)/$(REVISION_WRONG_LEVEL)/algenib_$(corner).spef $(H)/beam_channel/beam_channel_$(corner).spef)
	@rm -rf $(REVISION_WRONG) && mkdir -p $(REVISION_WRONG)/$(REVISION_WRONG_LEVEL)
	ln -s $(abspath $(H)/beam_channel) $(REVISION_WRONG)/beam_channel
	cp $(H)/$(REVISION_WRONG_LEVEL)/algenib.v $(H)/$(REVISION_WRONG_LEVEL)/beam_channel.v $(H)/$(REVISION_WRONG_LEVEL)/algenib_typ.spef \
		$(H)/$(REVISION_WRONG_LEVEL)/algenib_fast.spef $(REVISION_WRONG)/$(REVISION_WRONG_LEVEL)/
	tclsh tests/cases/spef_net_removed.tcl $(H)/$(REVISION_WRONG_LEVEL)/algenib_slow.spef $(REVISION_WRONG)/$(REVISION_WRONG_LEVEL)/algenib_slow.spef out_valid_core
	@if LEVEL=algenib FOLDER=$(REVISION_WRONG_LEVEL) VIEWS=$(REVISION_WRONG) $(HANDOFF_STA) flow/handoff/read_parasitics.tcl \
		> $(REVISION_WRONG)/check.log 2>&1; then \
		echo "read_parasitics passed a $(REVISION_WRONG_LEVEL) SPEF without the wire of out_valid_core"; exit 1; \
	fi
	@grep -q "^FAIL read_back $(REVISION_WRONG_LEVEL) parasitics: .*slow: .* (net out_valid_core) has no parasitics" $(REVISION_WRONG)/check.log \
		|| { echo "read_parasitics missed the removed net"; tail -3 $(REVISION_WRONG)/check.log; exit 1; }
	@grep "^FAIL" $(REVISION_WRONG)/check.log
	@echo "read_parasitics rejected the $(REVISION_WRONG_LEVEL) SPEF without out_valid_core"

# the including Makefile keeps its own default goal
.DEFAULT_GOAL := $(handoff_default_goal)
