# metal revision 1 on the routed top of release 1.1: spare cells reconnected, then only the touched nets routed
REVISION1_OPENROAD = THREADS=$(ALGENIB_THREADS) taskset -c $(ALGENIB_CPUS) openroad -python -no_init -threads $(ALGENIB_THREADS) -exit

.PHONY: revision1-eco revision1-netlist revision1-picture

revision1-netlist: $(REVISION1_BUILD)/10_netlist.odb
revision1-eco: $(REVISION1_BUILD)/final.odb
	@cat $(REVISION1_BUILD)/reports/final/eco_route.summary.txt

$(REVISION1_BUILD)/hash/10_netlist.md5: $(REVISION1_BASE_CHECK) FORCE
	$(call update_hash,$(BASE_BUILD)/algenib/final.odb flow/algenib/revision1_netlist.py $(SLOW_LIB))

$(REVISION1_BUILD)/10_netlist.odb: $(REVISION1_BUILD)/hash/10_netlist.md5
	@mkdir -p $(REVISION1_BUILD)/reports $(REVISION1_BUILD)/logs
	BASE_DB=$(BASE_BUILD)/algenib/final.odb OUT_DB=$@ REPORT_DIR=$(REVISION1_BUILD)/reports SLOW_LIB=$(SLOW_LIB) \
	$(REVISION1_OPENROAD) flow/algenib/revision1_netlist.py > $(REVISION1_BUILD)/logs/10_netlist.log 2>&1 \
		|| { grep "ERROR" $(REVISION1_BUILD)/logs/10_netlist.log; tail -3 $(REVISION1_BUILD)/logs/10_netlist.log; exit 1; }
	@grep "^touched nets" $(REVISION1_BUILD)/reports/revision1_netlist.txt

# The router's result depends on its thread count, so the count is pinned with the top's. A short trial route
# of the touched nets names the held nets beside which it could not finish, and the route proper takes those
# along, so that the router can move them aside. A touched net routed above Metal5 stops the route.
REVISION1_ROUTE = ECO_INPUT_DB=$(REVISION1_BUILD)/10_netlist.odb ECO_LAYERS=Metal2-Metal5 $(REVISION1_OPENROAD) flow/algenib/eco_route.py

$(REVISION1_BUILD)/hash/11_route.md5: $(REVISION1_BUILD)/10_netlist.odb FORCE
	$(call update_hash,$< $(REVISION1_BUILD)/reports/revision1_touched_nets.txt flow/algenib/eco_route.py flow/algenib/eco_room.py,$(ALGENIB_THREADS))

$(REVISION1_BUILD)/reports/revision1_routed_nets.txt: $(REVISION1_BUILD)/hash/11_route.md5
	@rm -rf $(REVISION1_BUILD)/reports/trial
	-ECO_OUTPUT_DB=$(REVISION1_BUILD)/11_trial.odb ECO_REPORTS=$(REVISION1_BUILD)/reports/trial ECO_ROUTE_ITERATIONS=4 \
	ECO_NETS=$(REVISION1_BUILD)/reports/revision1_touched_nets.txt $(REVISION1_ROUTE) > $(REVISION1_BUILD)/logs/11_trial.log 2>&1
	@test -f $(REVISION1_BUILD)/reports/trial/eco_route.drc.rpt || { tail -3 $(REVISION1_BUILD)/logs/11_trial.log; exit 1; }
	$(PYTHON_EXE) flow/algenib/eco_room.py $(REVISION1_BUILD)/reports/trial/eco_route.drc.rpt \
		$(REVISION1_BUILD)/reports/revision1_touched_nets.txt > $@

# A net that the route leaves with an antenna has a long stretch on a layer that joins its driver only through a
# higher one. Such nets are routed again on their own with every other net held, first up to Metal4 and then up
# to Metal3, until each layer joins the gate and its driver at once. The whole change is then checked against
# the database before the route.
REVISION1_REPORTS := $(REVISION1_BUILD)/reports

$(REVISION1_BUILD)/11_route.odb: $(REVISION1_REPORTS)/revision1_routed_nets.txt
	@rm -rf $(REVISION1_REPORTS)/route
	-ECO_OUTPUT_DB=$@ ECO_REPORTS=$(REVISION1_REPORTS)/route ECO_NETS=$< $(REVISION1_ROUTE) > $(REVISION1_BUILD)/logs/11_route.log 2>&1
	@test -f $@ || { tail -3 $(REVISION1_BUILD)/logs/11_route.log; exit 1; }
	@grep "^FAIL" $(REVISION1_REPORTS)/route/eco_route.summary.txt | grep -v "^FAIL antenna violations" \
		&& { echo "the route failed on more than antennas"; rm $@; exit 1; } || true

$(REVISION1_BUILD)/final.odb: $(REVISION1_BUILD)/11_route.odb
	@rm -rf $(REVISION1_REPORTS)/antenna_Metal* $(REVISION1_REPORTS)/final && mkdir -p $(REVISION1_REPORTS)/final
	@cp $(REVISION1_REPORTS)/route/eco_route.drc.rpt $(REVISION1_REPORTS)/final/eco_route.drc.rpt
	@cp $(REVISION1_REPORTS)/route/eco_route.antenna_nets.txt $(REVISION1_BUILD)/antenna_nets.txt
	@cp $< $@
	for layer in Metal4 Metal3; do \
		test -s $(REVISION1_BUILD)/antenna_nets.txt || break; \
		mv $@ $(REVISION1_BUILD)/12_antenna.odb; \
		ECO_INPUT_DB=$(REVISION1_BUILD)/12_antenna.odb ECO_OUTPUT_DB=$@ ECO_REPORTS=$(REVISION1_REPORTS)/antenna_$$layer \
		ECO_LAYERS=Metal2-$$layer ECO_INPUT_TOP=Metal5 ECO_NETS=$(REVISION1_BUILD)/antenna_nets.txt $(REVISION1_OPENROAD) \
		flow/algenib/eco_route.py > $(REVISION1_BUILD)/logs/12_antenna_$$layer.log 2>&1; \
		test -f $@ || exit 1; \
		grep "^FAIL" $(REVISION1_REPORTS)/antenna_$$layer/eco_route.summary.txt | grep -v "^FAIL antenna violations" && exit 1; \
		cat $(REVISION1_REPORTS)/antenna_$$layer/eco_route.drc.rpt >> $(REVISION1_REPORTS)/final/eco_route.drc.rpt; \
		cp $(REVISION1_REPORTS)/antenna_$$layer/eco_route.antenna_nets.txt $(REVISION1_BUILD)/antenna_nets.txt; \
	done
	ECO_CHECK_ONLY=1 ECO_OUTPUT_DB=$@ ECO_REPORTS=$(REVISION1_REPORTS)/final ECO_NETS=$(REVISION1_REPORTS)/revision1_routed_nets.txt \
	$(REVISION1_ROUTE) > $(REVISION1_BUILD)/logs/13_check.log 2>&1 \
		|| { grep "FAIL" $(REVISION1_REPORTS)/final/eco_route.summary.txt; exit 1; }
	@grep "^untouched\|^nets rerouted\|^router\|^antenna\|^eco route" $(REVISION1_REPORTS)/final/eco_route.summary.txt

# picture of the rerouted wires and the spares used, for the run record
revision1-picture: $(REVISION1_REPORTS)/revision1.png

$(REVISION1_REPORTS)/revision1.png: $(REVISION1_BUILD)/final.def flow/eco/revision1_picture.py flow/gds/layout_picture.py
	$(GDS_PYTHON) flow/eco/revision1_picture.py $< $(REVISION1_REPORTS)/revision1_routed_nets.txt \
		$(REVISION1_REPORTS)/revision1_netlist.txt $(BASE_BUILD)/algenib/views/beam_channel.lef $@
