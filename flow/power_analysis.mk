POWER_OUT ?= build/power_analysis
POWER_CPUS ?= 7
POWER_WINDOW ?=
POWER_RELEASE ?= build/signoff
POWER_BEAM_CHANNEL ?= $(POWER_RELEASE)/beam_channel
POWER_TOP ?= $(POWER_RELEASE)/algenib
POWER_TOP_NAME ?= algenib
POWER_SIM = taskset -c $(POWER_CPUS) prlimit --fsize=50000000 --core=0 --stack=1000000000 $(POWER_OUT)/obj/bench \
	+verilator+seed+1 +test=workload +cases=tests/cases +period_ns=8.695

.PHONY: power-activity power-units power-savings power-activity-wrong

# register banks and SRAM accesses of the workload run, over the window
power-activity: $(POWER_OUT)/banks.tsv $(POWER_OUT)/sram_per_record.tsv

$(POWER_OUT)/registers.json: $(ALGENIB_RTL) flow/power/register_banks.tcl
	@mkdir -p $(@D)
	TMPDIR=/tmp STEP=banks TOP=algenib OUT=$@ RTL_FILES="$(ALGENIB_RTL)" taskset -c $(POWER_CPUS) \
	$(YOSYS) -l $(POWER_OUT)/register_banks.log -c flow/power/register_banks.tcl

$(POWER_OUT)/probe.sv: $(POWER_OUT)/registers.json flow/power/bank_activity.py
	$(PYTHON_EXE) flow/power/bank_activity.py probe $< $(POWER_OUT)/banks.json $@

$(POWER_OUT)/obj/bench: $(POWER_OUT)/probe.sv flow/power/sram_probe.sv flow/power/models.py $(ALGENIB_RTL) tb/algenib_tb.sv
	rm -rf $(POWER_OUT)/obj
	taskset -c $(POWER_CPUS) verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	-Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir $(POWER_OUT)/obj --cc --main --exe \
	--prefix Vbench --top-module algenib_tb -o bench --x-initial unique --x-assign unique --output-groups 4 \
	--output-split-cfuncs 1000 -Irtl -Itb $$($(PYTHON_EXE) flow/power/models.py $(POWER_OUT)) $(ALGENIB_RTL) \
	tb/algenib_tb.sv $(POWER_OUT)/probe.sv flow/power/sram_probe.sv > $(POWER_OUT)/verilate.log 2>&1
	taskset -c $(POWER_CPUS) $(MAKE) -s -C $(POWER_OUT)/obj -f Vbench.mk -j 1 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
	> $(POWER_OUT)/compile.log 2>&1

# the whole run gives the lanes' record times and the exact accesses per record
$(POWER_OUT)/counts_whole.txt: $(POWER_OUT)/obj/bench tests/cases/workload.txt
	$(POWER_SIM) +bank_counts=$@ > $(POWER_OUT)/run_whole.log 2>&1
	grep -q "BENCH PASS" $(POWER_OUT)/run_whole.log

# the top's configured power window, or the file that POWER_WINDOW names
$(POWER_OUT)/window.txt: $(POWER_OUT)/counts_whole.txt signoff/power_algenib.toml FORCE
	$(if $(POWER_WINDOW),cp $(POWER_WINDOW) $@.new,awk '/^from_ns/ { start = $$3 } /^to_ns/ { end = $$3 } END { print start, end }' signoff/power_algenib.toml > $@.new)
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(POWER_OUT)/counts.txt: $(POWER_OUT)/window.txt $(POWER_OUT)/obj/bench
	$(POWER_SIM) +bank_counts=$@ +window_from_ns=$$(cut -d' ' -f1 $<) +window_to_ns=$$(cut -d' ' -f2 $<) \
	> $(POWER_OUT)/run.log 2>&1
	grep -q "BENCH PASS" $(POWER_OUT)/run.log

$(POWER_OUT)/banks.tsv: $(POWER_OUT)/counts.txt $(POWER_OUT)/window.txt
	$(PYTHON_EXE) flow/power/bank_activity.py table $(POWER_OUT)/banks.json $< $(POWER_OUT)/window.txt $(POWER_OUT)

$(POWER_OUT)/sram_per_record.tsv: $(POWER_OUT)/counts.txt $(POWER_OUT)/counts_whole.txt flow/power/sram_accesses.py
	$(PYTHON_EXE) flow/power/sram_accesses.py $(POWER_OUT)/window.txt $(POWER_OUT)/run.log $(POWER_OUT)/run_whole.log \
	$(KIT)/sg13g2_sram/lib $@

# power report instances by unit and clock; POWER_BEAM_CHANNEL and POWER_TOP are sign-off folders with power/
power-units: $(POWER_OUT)/units.tsv

$(POWER_OUT)/%_connections.tsv: flow/power/connections.tcl
	@mkdir -p $(@D)
	ODB=$(if $(filter beam_channel,$*),$(POWER_BEAM_CHANNEL),$(POWER_TOP))/layout/final.odb OUT=$@ \
	taskset -c $(POWER_CPUS) openroad -no_init -threads 1 -exit flow/power/connections.tcl > $(POWER_OUT)/$*_connections.log 2>&1

$(POWER_OUT)/units.tsv: $(POWER_OUT)/beam_channel_connections.tsv $(POWER_OUT)/top_connections.tsv flow/power/power_units.py FORCE
	$(PYTHON_EXE) flow/power/power_units.py $(POWER_OUT) \
	beam_channel $(POWER_BEAM_CHANNEL)/power/instances.tsv $(POWER_OUT)/beam_channel_connections.tsv \
	$(POWER_TOP_NAME) $(POWER_TOP)/power/instances.tsv $(POWER_OUT)/top_connections.tsv

# counts over another interval than the window, and a run log without the SRAM lines, must be refused
power-activity-wrong: $(POWER_OUT)/counts_whole.txt $(POWER_OUT)/counts.txt $(POWER_OUT)/window.txt
	@if $(PYTHON_EXE) flow/power/bank_activity.py table $(POWER_OUT)/banks.json $(POWER_OUT)/counts_whole.txt \
		$(POWER_OUT)/window.txt $(POWER_OUT)/wrong > $(POWER_OUT)/wrong_table.log 2>&1; then \
		echo "bank_activity.py took counts from another interval"; exit 1; fi
	@grep -v "^SRAM .*template_store" $(POWER_OUT)/run.log > $(POWER_OUT)/wrong_run.log
	@if $(PYTHON_EXE) flow/power/sram_accesses.py $(POWER_OUT)/window.txt $(POWER_OUT)/wrong_run.log \
		$(POWER_OUT)/run_whole.log $(KIT)/sg13g2_sram/lib $(POWER_OUT)/wrong_sram.tsv > $(POWER_OUT)/wrong_sram.log 2>&1; then \
		echo "sram_accesses.py took a log without the template store's line"; exit 1; fi
	@grep -q "^counts are over" $(POWER_OUT)/wrong_table.log || { echo "bank_activity.py failed for another reason"; exit 1; }
	@grep -q "^no count of template_store" $(POWER_OUT)/wrong_sram.log || { echo "sram_accesses.py failed for another reason"; exit 1; }
	@cat $(POWER_OUT)/wrong_table.log $(POWER_OUT)/wrong_sram.log
	@echo "power-activity rejected both wrong inputs"

# load conditions of the ungated banks: the same RTL written back by Yosys with every flop enable on a named wire
$(POWER_OUT)/enables.json: $(ALGENIB_RTL) flow/power/register_banks.tcl flow/power/bank_enables.py
	@mkdir -p $(@D)
	TMPDIR=/tmp STEP=find TOP=algenib OUT=$(POWER_OUT)/enables_found.json RTL_FILES="$(ALGENIB_RTL)" taskset -c $(POWER_CPUS) \
	$(YOSYS) -l $(POWER_OUT)/register_enables.log -c flow/power/register_banks.tcl
	$(PYTHON_EXE) flow/power/bank_enables.py name $(POWER_OUT)/enables_found.json $(POWER_OUT)/enables_named.json $@
	TMPDIR=/tmp STEP=write TOP=algenib IN=$(POWER_OUT)/enables_named.json OUT=$(POWER_OUT)/rtl_enables.v \
	taskset -c $(POWER_CPUS) $(YOSYS) -l $(POWER_OUT)/register_enables_write.log -c flow/power/register_banks.tcl

$(POWER_OUT)/enable_probe.sv: $(POWER_OUT)/enables.json $(POWER_OUT)/probe.sv
	$(PYTHON_EXE) flow/power/bank_enables.py probe $(POWER_OUT)/banks.json $< $@

$(POWER_OUT)/enables_obj/bench: $(POWER_OUT)/enable_probe.sv flow/power/models.py tb/algenib_tb.sv
	rm -rf $(POWER_OUT)/enables_obj
	taskset -c $(POWER_CPUS) verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	-Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir $(POWER_OUT)/enables_obj --cc --main --exe \
	--prefix Vbench --top-module algenib_tb -o bench --x-initial unique --x-assign unique --output-groups 4 \
	--output-split-cfuncs 1000 -Itb $$($(PYTHON_EXE) flow/power/models.py $(POWER_OUT)) $(POWER_OUT)/rtl_enables.v \
	tb/algenib_tb.sv $< > $(POWER_OUT)/enables_verilate.log 2>&1
	taskset -c $(POWER_CPUS) $(MAKE) -s -C $(POWER_OUT)/enables_obj -f Vbench.mk -j 1 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
	> $(POWER_OUT)/enables_compile.log 2>&1

# the written RTL must pass the bench as the RTL does
$(POWER_OUT)/bank_enables.tsv: $(POWER_OUT)/enables_obj/bench $(POWER_OUT)/window.txt
	taskset -c $(POWER_CPUS) prlimit --fsize=50000000 --core=0 --stack=1000000000 $< +verilator+seed+1 +test=workload \
	+cases=tests/cases +period_ns=8.695 +enable_counts=$(POWER_OUT)/enable_counts.txt \
	+window_from_ns=$$(cut -d' ' -f1 $(POWER_OUT)/window.txt) +window_to_ns=$$(cut -d' ' -f2 $(POWER_OUT)/window.txt) \
	> $(POWER_OUT)/enables_run.log 2>&1
	grep -q "BENCH PASS" $(POWER_OUT)/enables_run.log
	$(PYTHON_EXE) flow/power/bank_enables.py table $(POWER_OUT)/banks.json $(POWER_OUT)/enables.json \
	$(POWER_OUT)/enable_counts.txt $(POWER_OUT)/window.txt $@

# expected savings of the planned fixes, on the power report's per-edge energies
power-savings: $(POWER_OUT)/savings.tsv

$(POWER_OUT)/savings.tsv: $(POWER_OUT)/banks.tsv $(POWER_OUT)/bank_enables.tsv $(POWER_OUT)/sram_per_record.tsv \
		$(POWER_OUT)/units.tsv flow/power/savings.py
	$(PYTHON_EXE) flow/power/savings.py $(POWER_OUT) $(POWER_OUT)/banks_all.tsv $(POWER_OUT)/bank_enables.tsv $(POWER_OUT)/window.txt \
	$(POWER_OUT)/sram_per_record.tsv $(POWER_BEAM_CHANNEL)/power/instances.tsv $(POWER_OUT)/beam_channel_connections.tsv \
	$(POWER_TOP)/power/instances.tsv $(POWER_OUT)/top_connections.tsv | tee $(POWER_OUT)/savings.log
