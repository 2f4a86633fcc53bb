ROUTE_LEVELS ?= beam_channel
ROUTE_CPUS ?=
ROUTE_OPENROAD = $(if $(ROUTE_CPUS),taskset -c $(ROUTE_CPUS) )$(OPENROAD)

.PHONY: cts grt route eco route-picture clock-power

# clock tree, global and detailed routing, each stage rerun when the content of its inputs changes
# $(call route_rules,LEVEL)
define route_rules
build/$(1)/hash/7_cts.md5: build/$(1)/6_place.odb FORCE
	$$(call update_hash,$$< $$($(1)_COMMON) flow/cts.tcl flow/clock_leaves.tcl flow/capture_band.tcl flow/spare_cells.tcl flow/corners.tcl flow/stage_summary.tcl $$($(1)_SDC))

build/$(1)/7_cts.odb: build/$(1)/hash/7_cts.md5
	@mkdir -p build/$(1)/logs
	$$($(1)_ENV) $$(ROUTE_OPENROAD) -log build/$(1)/logs/7_cts.log flow/cts.tcl

build/$(1)/hash/8_grt.md5: build/$(1)/7_cts.odb FORCE
	$$(call update_hash,$$< $$($(1)_COMMON) flow/global_route.tcl flow/macro_diodes.tcl flow/corners.tcl flow/stage_summary.tcl $$($(1)_SDC))

build/$(1)/8_grt.odb: build/$(1)/hash/8_grt.md5
	$$($(1)_ENV) $$(ROUTE_OPENROAD) -log build/$(1)/logs/8_grt.log flow/global_route.tcl

build/$(1)/hash/9_route.md5: build/$(1)/8_grt.odb FORCE
	$$(call update_hash,$$< $$($(1)_COMMON) flow/detail_route.tcl flow/corners.tcl flow/stage_summary.tcl $$($(1)_SDC))

build/$(1)/9_route.odb: build/$(1)/hash/9_route.md5
	$$($(1)_ENV) $$(ROUTE_OPENROAD) -log build/$(1)/logs/9_route.log flow/detail_route.tcl

build/$(1)/hash/10_eco.md5: build/$(1)/9_route.odb FORCE
	$$(call update_hash,$$< $$($(1)_COMMON) flow/eco.tcl flow/eco_nets.tcl flow/extract.tcl flow/scale_spef.py flow/corners.tcl flow/stage_summary.tcl $$($(1)_SDC))

build/$(1)/final.odb: build/$(1)/hash/10_eco.md5
	$$($(1)_ENV) $$(ROUTE_OPENROAD) -log build/$(1)/logs/10_eco.log flow/eco.tcl

# each stage writes its own summary with propagated clocks; the placement report rule would time ideal ones
build/$(1)/reports/7_cts.summary.txt: build/$(1)/7_cts.odb ;
build/$(1)/reports/8_grt.summary.txt: build/$(1)/8_grt.odb ;
build/$(1)/reports/9_route.summary.txt: build/$(1)/9_route.odb ;
build/$(1)/reports/10_eco.summary.txt: build/$(1)/final.odb ;
endef

$(foreach level,$(sort $(ROUTE_LEVELS)),$(eval $(call route_rules,$(level))))

cts: build/$(LEVEL)/reports/7_cts.summary.txt
	@cat $<
grt: build/$(LEVEL)/reports/8_grt.summary.txt
	@cat $<
route: build/$(LEVEL)/reports/9_route.summary.txt
	@cat $<
eco: build/$(LEVEL)/reports/10_eco.summary.txt
	@cat $<

# layout picture of the routed partition
route-picture: build/beam_channel/reports/routed.png

build/beam_channel/reports/routed.png: build/beam_channel/9_route.odb flow/picture.py flow/write_def.tcl
	DB=$< DEF=build/beam_channel/9_route.def $(OPENROAD) flow/write_def.tcl > build/beam_channel/logs/write_route_def.log 2>&1
	$(PYTHON_EXE) flow/picture.py build/beam_channel/9_route.def $@ 1200

# clock power of the partition's tree stage at typical, on the activity of a workload that signoff simulated
CLOCK_POWER_ACTIVITY ?= build/signoff/beam_channel/activity/activity.tcl
CLOCK_POWER_LIBS = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(foreach macro,RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist,$(KIT)/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)

clock-power: build/beam_channel/7_cts.odb flow/clock_power.tcl
	DB=$< SDC=$(beam_channel_SDC) LIBS="$(CLOCK_POWER_LIBS)" ACTIVITY=$(CLOCK_POWER_ACTIVITY) \
	OUT=build/beam_channel/reports/7_cts.power.txt $(ROUTE_OPENROAD) flow/clock_power.tcl > build/beam_channel/logs/7_cts_power.log
	@cat build/beam_channel/reports/7_cts.power.txt
