handoff_default_goal := $(.DEFAULT_GOAL)

PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= /opt/eda/bin/python3
export PDK_ROOT FLOW_HOME

# The views are taken from a build that make signoff has finished: the GDS
# from build/LEVEL, the databases, netlists and parasitics that the sign-off
# command wrote from them. Nothing here rebuilds those.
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
handoff_layout = $(HANDOFF_BUILD)/signoff/$(1)/layout
handoff_spef = $(HANDOFF_BUILD)/signoff/$(1)/parasitics/$(handoff_corner_$(2)).spef
handoff_inputs = $(HANDOFF_BUILD)/$(1)/final.gds $(call handoff_layout,$(1))/final.odb $(call handoff_layout,$(1))/final.v \
	$(foreach corner,slow typ fast,$(call handoff_spef,$(1),$(corner))) constraints/$(1)_func.sdc constraints/$(1)_shift.sdc

H := $(HANDOFF_OUT)
handoff_views = $(foreach level,$(handoff_levels),$(H)/$(level)/$(level).gds $(H)/$(level)/$(level).lef $(H)/$(level)/$(level).v \
	$(foreach corner,slow typ fast,$(H)/$(level)/$(level)_$(corner).lib $(H)/$(level)/$(level)_$(corner).spef) \
	$(H)/$(level)/$(level)_func.sdc $(H)/$(level)/$(level)_shift.sdc) \
	$(H)/algenib/algenib_flat_func.sdc $(H)/algenib/algenib_flat_shift.sdc $(H)/algenib/beam_channel.v $(H)/algenib/timing_model_notes.txt
handoff_reports = $(foreach corner,slow fast,$(H)/reports/lane_skew_$(corner).rpt $(H)/reports/output_skew_$(corner).rpt) \
	$(H)/pad_table.rst $(H)/reports/pad_order.txt $(foreach level,$(handoff_levels),$(H)/$(level)/$(level)_spares.txt)

.DELETE_ON_ERROR:
.PHONY: handoff handoff-views handoff-reports handoff-read-back handoff-timing check-pad-order check-pad-order-wrong \
	check-spares-wrong check-handoff-parasitics-wrong check-handoff-liberty-wrong FORCE

handoff: $(H)/reports/read_back.txt $(H)/reports/timing.rpt
	@grep -h "^lane .*limit\|^skew\|^host" $(H)/reports/lane_skew_*.rpt $(H)/reports/output_skew_*.rpt
	@grep "^func\|^shift" $(H)/reports/timing.rpt
	@echo "hand-off views in $(H)"

handoff-views: $(handoff_views)
handoff-reports: $(handoff_reports)
handoff-read-back: $(H)/reports/read_back.txt
handoff-timing: $(H)/reports/timing.rpt

# each level's views are written again when the content of its inputs changes
$(H)/hash/%.md5: FORCE
	@mkdir -p $(@D) $(H)/logs
	@for file in $(call handoff_inputs,$*); do \
		test -s $$file || { echo "no $$file: run make signoff first"; exit 1; }; \
	done
	@md5sum $(call handoff_inputs,$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# copies of the signed-off layout, netlist, parasitics and constraints
define handoff_copies
$(H)/$(1)/$(1).gds: $(H)/hash/$(1).md5
	@mkdir -p $$(@D)
	cp $(HANDOFF_BUILD)/$(1)/final.gds $$@

$(H)/$(1)/$(1).v: $(H)/hash/$(1).md5
	@mkdir -p $$(@D)
	cp $(call handoff_layout,$(1))/final.v $$@

$(H)/$(1)/$(1)_%.spef: $(H)/hash/$(1).md5
	@mkdir -p $$(@D)
	cp $$(call handoff_spef,$(1),$$*) $$@

$(H)/$(1)/$(1)_%.sdc: constraints/$(1)_%.sdc $(H)/hash/$(1).md5
	@mkdir -p $$(@D)
	cp $$< $$@

# the level's spare cells, and the distance from any row to the nearest cluster
$(H)/$(1)/$(1)_spares.txt: $(H)/hash/$(1).md5 flow/handoff/spare_list.tcl
	@mkdir -p $$(@D) $(H)/reports
	DB=$(call handoff_layout,$(1))/final.odb LEVEL=$(1) REACH=150 OUT=$$@.new SUMMARY=$(H)/reports/$(1)_spares.rpt \
		$(HANDOFF_OPENROAD) flow/handoff/spare_list.tcl > $(H)/logs/$(1)_spares.log 2>&1 \
		|| { cat $(H)/reports/$(1)_spares.rpt 2>/dev/null || tail -5 $(H)/logs/$(1)_spares.log; rm -f $$@.new; exit 1; }
	mv $$@.new $$@
	@grep -v "^  " $(H)/reports/$(1)_spares.rpt

$(H)/$(1)/$(1).lef: $(H)/hash/$(1).md5 flow/handoff/abstract.tcl
	@mkdir -p $$(@D)
	DB=$(call handoff_layout,$(1))/final.odb LEF=$$@ $(HANDOFF_OPENROAD) flow/handoff/abstract.tcl > $(H)/logs/$(1)_lef.log 2>&1
endef
$(foreach level,$(handoff_levels),$(eval $(call handoff_copies,$(level))))

$(H)/algenib/beam_channel.v: $(H)/beam_channel/beam_channel.v
	cp $< $@

# partition timing models, one corner in each session, as the top's views are written
$(H)/beam_channel/beam_channel_%.lib: $(H)/hash/beam_channel.md5 flow/algenib/partition_views.tcl
	@mkdir -p $(@D) $(H)/work/beam_channel
	OUT=$(H)/work/beam_channel THREADS=1 VIEW=$* PARTITION_DB=$(call handoff_layout,beam_channel)/final.odb \
	PARTITION_SDC=constraints/beam_channel_func.sdc PARTITION_SPEF=$(call handoff_spef,beam_channel,$*) \
	$(HANDOFF_OPENROAD) flow/algenib/partition_views.tcl > $(H)/logs/beam_channel_$*_lib.log 2>&1
	cp $(H)/work/beam_channel/beam_channel_$*.lib $@

# chip timing models with the pads, on the partition's model of the same corner
$(H)/algenib/algenib_%.lib: $(H)/hash/algenib.md5 $(H)/beam_channel/beam_channel_%.lib flow/handoff/chip_model.tcl
	@mkdir -p $(@D) $(H)/work/algenib
	CORNER=$* DB=$(call handoff_layout,algenib)/final.odb SDC=constraints/algenib_func.sdc \
	SPEF=$(call handoff_spef,algenib,$*) PARTITION_LIB=$(H)/beam_channel/beam_channel_$*.lib OUT=$(H)/work/algenib/algenib_$*.lib \
	$(HANDOFF_OPENROAD) flow/handoff/chip_model.tcl > $(H)/logs/algenib_$*_lib.log 2>&1
	@tail -1 $(H)/logs/algenib_$*_lib.log
	cp $(H)/work/algenib/algenib_$*.lib $@

$(H)/algenib/timing_model_notes.txt: $(foreach corner,slow typ fast,$(H)/algenib/algenib_$(corner).lib) flow/handoff/model_notes.tcl
	tclsh flow/handoff/model_notes.tcl $(H)/work/algenib $@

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
$(H)/reports/lane_skew_%.rpt $(H)/reports/output_skew_%.rpt: $(H)/hash/algenib.md5 $(H)/hash/beam_channel.md5 flow/handoff/skew.tcl \
		checks/sta/flat_design.tcl checks/sta/skew_paths.tcl
	@mkdir -p $(@D)
	CORNER=$* LANE_REPORT=$(H)/reports/lane_skew_$*.rpt OUTPUT_REPORT=$(H)/reports/output_skew_$*.rpt \
	TOP_OUT=$(HANDOFF_BUILD)/signoff/algenib PARTITION_OUT=$(HANDOFF_BUILD)/signoff/beam_channel CHECK_LOG_DIR=$(H)/logs \
	TOP_NETLIST= PARTITION_NETLIST= TOP_SPEF_SLOW= TOP_SPEF_FAST= PARTITION_SPEF_SLOW= PARTITION_SPEF_FAST= SDC_FUNC= \
	$(HANDOFF_STA) flow/handoff/skew.tcl > $(H)/logs/skew_$*.log 2>&1 || { grep "^session error" $(H)/logs/skew_$*.log; exit 1; }
	@grep -q "^session done" $(H)/logs/skew_$*.log || { echo "skew session at $* did not finish"; exit 1; }

# every view read back once: GDS by KLayout, abstracts, netlists and
# constraints by OpenROAD, parasitics and timing models by OpenSTA
$(H)/reports/read_back.txt: $(handoff_views) $(handoff_reports) flow/handoff/read_back.tcl flow/handoff/read_parasitics.tcl \
		flow/handoff/read_common.tcl flow/handoff/read_liberty.tcl flow/handoff/read_gds.py
	@mkdir -p $(@D)
	@rm -f $@.log
	@for level in $(handoff_levels); do \
		$(HANDOFF_PYTHON) flow/handoff/read_gds.py $(H)/$$level/$$level.gds $$level $(H)/$$level/$$level.lef >> $@.log 2>&1 \
			|| { grep "^FAIL" $@.log || tail -5 $@.log; exit 1; }; \
		LEVEL=$$level VIEWS=$(H) $(HANDOFF_OPENROAD) flow/handoff/read_back.tcl >> $@.log 2>&1 \
			|| { grep "^FAIL\|rror" $@.log || tail -5 $@.log; exit 1; }; \
		LEVEL=$$level VIEWS=$(H) $(HANDOFF_STA) flow/handoff/read_parasitics.tcl >> $@.log 2>&1 \
			|| { grep "^FAIL\|rror" $@.log || tail -5 $@.log; exit 1; }; \
	done
	LIBERTY="$(foreach level,$(handoff_levels),$(foreach corner,slow typ fast,$(H)/$(level)/$(level)_$(corner).lib))" \
		$(HANDOFF_STA) flow/handoff/read_liberty.tcl >> $@.log 2>&1 || { grep "^FAIL\|rror" $@.log || tail -5 $@.log; exit 1; }
	@grep "^read \|^linked\|^abstract\|^parasitics\|^PASS" $@.log > $@
	@cat $@

# the chip timed flat from the hand-off copies alone, with the chip's additions
# for flat timing, as the flat timing check times signoff's own files, at slow
# and fast in both modes
handoff_timing_views = $(H)/algenib/algenib.v $(H)/algenib/beam_channel.v $(H)/algenib/algenib_func.sdc $(H)/algenib/algenib_shift.sdc \
	$(H)/algenib/algenib_flat_func.sdc $(H)/algenib/algenib_flat_shift.sdc \
	$(foreach level,$(handoff_levels),$(foreach corner,slow fast,$(H)/$(level)/$(level)_$(corner).spef))

$(H)/reports/timing.rpt: $(handoff_timing_views) checks/sta/flat_timing.tcl checks/sta/flat_design.tcl
	@mkdir -p $(@D) $(H)/logs/timing
	TOP_NETLIST=$(H)/algenib/algenib.v PARTITION_NETLIST=$(H)/algenib/beam_channel.v \
	TOP_SPEF_SLOW=$(H)/algenib/algenib_slow.spef TOP_SPEF_FAST=$(H)/algenib/algenib_fast.spef \
	PARTITION_SPEF_SLOW=$(H)/beam_channel/beam_channel_slow.spef PARTITION_SPEF_FAST=$(H)/beam_channel/beam_channel_fast.spef \
	SDC_FUNC=$(H)/algenib/algenib_func.sdc SDC_SHIFT=$(H)/algenib/algenib_shift.sdc \
	SDC_FLAT_FUNC=$(H)/algenib/algenib_flat_func.sdc SDC_FLAT_SHIFT=$(H)/algenib/algenib_flat_shift.sdc TOP_OUT=$(H)/algenib PARTITION_OUT=$(H)/beam_channel \
	CHECK_LOG_DIR=$(H)/logs/timing $(HANDOFF_STA) checks/sta/flat_timing.tcl > $(H)/logs/timing.log 2>&1 \
		|| { grep "^FAIL" $(H)/logs/timing.log || tail -5 $(H)/logs/timing.log; exit 1; }
	@echo "chip timed flat from the hand-off netlists, SPEF and SDC in $(H), with the kit's Liberty" > $@.new
	@grep "^func \|^shift \|^PASS\|unannotated" $(H)/logs/timing.log >> $@.new
	@for log in $(H)/logs/timing/flat_timing.*.log; do \
		echo "$$log" | sed 's|.*flat_timing\.\(.*\)\.log|worst paths \1|' >> $@.new; grep "^  max \|^  min " $$log >> $@.new; \
	done
	@mv $@.new $@
	@cat $@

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

check-handoff-liberty-wrong: $(H)/algenib/algenib_slow.lib
	@rm -rf $(LIBERTY_WRONG) && mkdir -p $(LIBERTY_WRONG)
	tclsh tests/cases/liberty_arc_removed.tcl $< $(LIBERTY_WRONG)/algenib_slow.lib 'out_data[0]'
	@if LIBERTY=$(LIBERTY_WRONG)/algenib_slow.lib $(HANDOFF_STA) flow/handoff/read_liberty.tcl > $(LIBERTY_WRONG)/check.log 2>&1; then \
		echo "read_liberty passed a model without the arcs of out_data[0]"; exit 1; \
	fi
	@grep -q "^FAIL read_back: .*: no timing arc on out_data\[0\]$$" $(LIBERTY_WRONG)/check.log \
		|| { echo "read_liberty missed the removed arcs"; tail -3 $(LIBERTY_WRONG)/check.log; exit 1; }
	@grep "^FAIL" $(LIBERTY_WRONG)/check.log
	@echo "read_liberty rejected the model without the arcs of out_data[0]"

# the including Makefile keeps its own default goal
.DEFAULT_GOAL := $(handoff_default_goal)
