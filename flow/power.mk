# power window and SRAM energy of the workload

.PHONY: power-settings check-power-window check-power-window-wrong check-power-settings check-power-settings-wrong

POWER_PYTHON = SIM_CPUS=$(SIM_CPUS) $(PYTHON_EXE) flow/power/workload_window.py
POWER_BUILD := build/power
POWER_WRONG := build/power/wrong
POWER_PARTITION_REPORT ?= build/signoff/beam_channel/power/instances.tsv
POWER_TOP_REPORT ?= build/signoff/algenib/power/instances.tsv
POWER_PARTITION_RUN ?= build/signoff/beam_channel/report.json
POWER_TOP_RUN ?= build/signoff/algenib/report.json
POWER_CONFIGS = --config beam_channel:signoff/beam_channel.toml=$(POWER_PARTITION_REPORT) \
	--config algenib:signoff/algenib.toml=$(POWER_TOP_REPORT)

# A top run of the power and ir checks alone counts each partition by macro_mw, from the partition's windowed
# report (POWER_PARTITION_MACRO=1); a complete run takes the partition's own report.
POWER_PARTITION_MACRO ?=

$(POWER_BUILD)/workload/run.log: flow/power/workload_window.py flow/power/workload_probe.sv designs/algenib.json \
		$(shell tclsh flow/rtl_files.tcl algenib designs/algenib.json) tb/algenib_tb.sv tests/cases/workload.txt
	@mkdir -p $(POWER_BUILD)
	$(POWER_PYTHON) measure --out $(POWER_BUILD)/workload > $(POWER_BUILD)/measure.log 2>&1 || { cat $(POWER_BUILD)/measure.log; exit 1; }
	@grep -E "^(lane|all four|window)" $(POWER_BUILD)/measure.log

# writes the window and each level's macro_mw from that level's signoff power run
power-settings: $(POWER_BUILD)/workload/run.log
	$(POWER_PYTHON) write --trace $< --out signoff $(if $(POWER_PARTITION_MACRO),--partition-report $(POWER_PARTITION_RUN)) \
		--level beam_channel=$(POWER_PARTITION_REPORT) --level algenib=$(POWER_TOP_REPORT)

# simulates the workload again and holds both levels' windows to its traffic
check-power-window:
	$(POWER_PYTHON) check --out $(POWER_BUILD)/check_window \
		--config beam_channel:signoff/beam_channel.toml --config algenib:signoff/algenib.toml

# the check must fail on a window that ends after the traffic
check-power-window-wrong: $(POWER_BUILD)/workload/run.log
	@mkdir -p $(POWER_WRONG)
	awk '/^to_ns/ { printf "to_ns = %.3f\n", $$3 + 10000; next } 1' signoff/power_algenib.toml > $(POWER_WRONG)/window_late.toml
	@if $(POWER_PYTHON) check --trace $< --config algenib:$(POWER_WRONG)/window_late.toml > $(POWER_WRONG)/window.log 2>&1; then \
		echo "check-power-window passed a window past the traffic"; exit 1; \
	fi
	@grep -q "ends its records at .* before to_ns" $(POWER_WRONG)/window.log || { cat $(POWER_WRONG)/window.log; echo "check-power-window missed the late window"; exit 1; }
	@grep "^FAIL" $(POWER_WRONG)/window.log
	@echo "check-power-window rejected the late window"

# each macro_mw against the generator, and the top's count of each partition against the partition's run
check-power-settings: $(POWER_BUILD)/workload/run.log
	$(POWER_PYTHON) check --settings --trace $< $(POWER_CONFIGS) --top-run $(POWER_TOP_RUN) --partition-run $(POWER_PARTITION_RUN)

# the check must fail on a changed macro_mw
check-power-settings-wrong: $(POWER_BUILD)/workload/run.log
	@mkdir -p $(POWER_WRONG)
	awk '/^macro_mw/ && !done { printf "%s = %.5f\n", $$1, $$3 + 0.01; done = 1; next } 1' signoff/power_beam_channel.toml \
		> $(POWER_WRONG)/settings_changed.toml
	@if $(POWER_PYTHON) check --settings --trace $< \
		--config beam_channel:$(POWER_WRONG)/settings_changed.toml=$(POWER_PARTITION_REPORT) > $(POWER_WRONG)/settings.log 2>&1; then \
		echo "check-power-settings passed a changed macro_mw"; exit 1; \
	fi
	@grep -q "differs from the generator's" $(POWER_WRONG)/settings.log || { cat $(POWER_WRONG)/settings.log; echo "check-power-settings missed the changed macro_mw"; exit 1; }
	@grep "^FAIL" $(POWER_WRONG)/settings.log
	sed -E 's/(each beam_channel counts with the )([0-9.]+)/\1100.00/' $(POWER_TOP_RUN) > $(POWER_WRONG)/top_report.json
	@if $(POWER_PYTHON) check --trace $< --top-run $(POWER_WRONG)/top_report.json --partition-run $(POWER_PARTITION_RUN) \
		> $(POWER_WRONG)/note.log 2>&1; then \
		echo "check-power-settings passed a top that counts another partition figure"; exit 1; \
	fi
	@grep -q "each beam_channel counts 100.0 mW" $(POWER_WRONG)/note.log || { cat $(POWER_WRONG)/note.log; echo "check-power-settings missed the partition figure"; exit 1; }
	@grep "^FAIL" $(POWER_WRONG)/note.log
	@echo "check-power-settings rejected the changed macro_mw and the top's other partition figure"
