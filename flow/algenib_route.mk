# top level after placement: clock tree, global routing, detailed routing
ALGENIB_ROUTE_BUILD ?= build/algenib
ALGENIB_ROUTE_OPENROAD = BUILD=$(ALGENIB_ROUTE_BUILD) SETTINGS=flow/algenib/settings.tcl FLOW_DIR=flow \
	THREADS=$(ALGENIB_THREADS) CORE_HEIGHT=$(ALGENIB_CORE_HEIGHT) SDC=constraints/algenib_func.sdc \
	taskset -c $(ALGENIB_CPUS) openroad -exit -no_init -threads $(ALGENIB_THREADS)

# every stage reads the partition's views, whose clock latency the tree balances against
ALGENIB_ROUTE_INPUTS = flow/algenib/settings.tcl flow/common.tcl flow/algenib/summary.tcl constraints/algenib_func.sdc \
	$(wildcard $(ALGENIB_ROUTE_BUILD)/views/beam_channel*.lib $(ALGENIB_ROUTE_BUILD)/views/beam_channel.lef)

.PHONY: algenib-cts algenib-grt algenib-route algenib-eco

algenib-cts: $(ALGENIB_ROUTE_BUILD)/7_cts.odb
	@cat $(ALGENIB_ROUTE_BUILD)/reports/7_cts.summary.txt
algenib-grt: $(ALGENIB_ROUTE_BUILD)/8_grt.odb
	@cat $(ALGENIB_ROUTE_BUILD)/reports/8_grt.summary.txt
algenib-route: $(ALGENIB_ROUTE_BUILD)/9_route.odb
	@cat $(ALGENIB_ROUTE_BUILD)/reports/9_route.summary.txt

# each stage reruns when the content of its inputs changes
$(ALGENIB_ROUTE_BUILD)/hash/7_cts.md5: $(ALGENIB_ROUTE_BUILD)/3_place.odb FORCE
	$(call update_hash,$< flow/algenib/cts.tcl flow/clock_leaves.tcl flow/spare_cells.tcl $(ALGENIB_ROUTE_INPUTS))

$(ALGENIB_ROUTE_BUILD)/7_cts.odb: $(ALGENIB_ROUTE_BUILD)/hash/7_cts.md5
	@mkdir -p $(@D)/logs
	$(ALGENIB_ROUTE_OPENROAD) -log $(@D)/logs/7_cts.log flow/algenib/cts.tcl > /dev/null

$(ALGENIB_ROUTE_BUILD)/hash/8_grt.md5: $(ALGENIB_ROUTE_BUILD)/7_cts.odb FORCE
	$(call update_hash,$< flow/algenib/global_route.tcl flow/macro_diodes.tcl $(ALGENIB_ROUTE_INPUTS))

$(ALGENIB_ROUTE_BUILD)/8_grt.odb: $(ALGENIB_ROUTE_BUILD)/hash/8_grt.md5
	$(ALGENIB_ROUTE_OPENROAD) -log $(@D)/logs/8_grt.log flow/algenib/global_route.tcl > /dev/null

$(ALGENIB_ROUTE_BUILD)/hash/9_route.md5: $(ALGENIB_ROUTE_BUILD)/8_grt.odb FORCE
	$(call update_hash,$< flow/algenib/detail_route.tcl $(ALGENIB_ROUTE_INPUTS))

$(ALGENIB_ROUTE_BUILD)/9_route.odb: $(ALGENIB_ROUTE_BUILD)/hash/9_route.md5
	$(ALGENIB_ROUTE_OPENROAD) -log $(@D)/logs/9_route.log flow/algenib/detail_route.tcl > /dev/null

algenib-eco: $(ALGENIB_ROUTE_BUILD)/final.odb
	@cat $(ALGENIB_ROUTE_BUILD)/reports/10_eco.summary.txt

$(ALGENIB_ROUTE_BUILD)/hash/10_eco.md5: $(ALGENIB_ROUTE_BUILD)/9_route.odb FORCE
	$(call update_hash,$< flow/algenib/eco_slow.tcl flow/algenib/eco.tcl flow/eco_nets.tcl flow/extract.tcl \
		flow/scale_spef.py $(ALGENIB_ROUTE_INPUTS))

$(ALGENIB_ROUTE_BUILD)/final.odb: $(ALGENIB_ROUTE_BUILD)/hash/10_eco.md5
	$(ALGENIB_ROUTE_OPENROAD) -log $(@D)/logs/10_slow.log flow/algenib/eco_slow.tcl > /dev/null
	$(ALGENIB_ROUTE_OPENROAD) -log $(@D)/logs/10_eco.log flow/algenib/eco.tcl > /dev/null
