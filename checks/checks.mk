# the project's own checks of what signoff does not measure

.PHONY: checks checks-wrong check-scan-shift check-scan-shift-wrong check-reset-x check-reset-x-wrong frozen-stats \
	check-gate-equiv check-gate-equiv-wrong

# scan shift through every chain, the partition alone and the whole chip
SCAN_PARTITION_DB ?= build/beam_channel/final.odb
SCAN_TOP_DB ?= build/algenib/final.odb
SCAN_WRONG := build/checks_sim/scan_shift_wrong
export SIM_CPUS ?= 12-13

check-scan-shift:
	$(PYTHON_EXE) checks/sim/scan_shift.py --partition-db $(SCAN_PARTITION_DB) --top-db $(SCAN_TOP_DB)

# the check must fail on a partition whose lane chain skips one flop
check-scan-shift-wrong:
	@mkdir -p $(SCAN_WRONG)
	DB=$(SCAN_PARTITION_DB) NETLIST=$(SCAN_WRONG)/beam_channel_good.v taskset -c $(SIM_CPUS) \
		openroad -no_init -threads 1 -exit checks/sim/write_netlist.tcl > $(SCAN_WRONG)/write_netlist.log 2>&1
	$(PYTHON_EXE) checks/sim/break_chain.py $(SCAN_WRONG)/beam_channel_good.v beam_channel 1 60 $(SCAN_WRONG)/beam_channel.v
	@if $(PYTHON_EXE) checks/sim/scan_shift.py --levels beam_channel --partition-netlist $(SCAN_WRONG)/beam_channel.v \
		--out $(SCAN_WRONG) > $(SCAN_WRONG)/check.log 2>&1; then \
		echo "scan_shift passed a broken lane chain"; exit 1; \
	fi
	@grep -q "^  beam_channel chain 1 lane: FAIL" $(SCAN_WRONG)/check.log || { echo "scan_shift missed the broken lane chain"; exit 1; }
	@grep -q "^  beam_channel chain 0 core: ok" $(SCAN_WRONG)/check.log || { echo "scan_shift failed the intact core chain"; exit 1; }
	@grep -q "^  beam_channel chain 2 ring: ok" $(SCAN_WRONG)/check.log || { echo "scan_shift failed the intact ring chain"; exit 1; }
	@grep "FAIL" $(SCAN_WRONG)/check.log
	@echo "scan_shift rejected the broken lane chain"

# four-state simulation of the chip after reset, on the RTL and on both levels' synthesized netlists
RESET_X_WRONG := build/checks_sim/reset_x_wrong

RESET_X_TOP_NETLIST ?= build/algenib/1_synth.v
RESET_X_OPTIONS ?=

check-reset-x: $(RESET_X_TOP_NETLIST) build/beam_channel/1_synth.v
	$(PYTHON_EXE) checks/sim/reset_x.py --top-netlist $(RESET_X_TOP_NETLIST) --partition-netlist build/beam_channel/1_synth.v $(RESET_X_OPTIONS)

# the check must fail on RTL in which out_valid, or the tx_clk divider, keeps its value through reset
check-reset-x-wrong:
	@mkdir -p $(RESET_X_WRONG)
	$(PYTHON_EXE) checks/sim/remove_reset.py rtl/output_port.v out_valid_q $(RESET_X_WRONG)/output_port.v
	$(PYTHON_EXE) checks/sim/remove_reset.py rtl/clock_reset_gen.v divider $(RESET_X_WRONG)/clock_reset_gen.v
	@if $(PYTHON_EXE) checks/sim/reset_x.py --runs rtl --replace rtl/output_port.v=$(RESET_X_WRONG)/output_port.v \
		--out $(RESET_X_WRONG)/out_valid > $(RESET_X_WRONG)/out_valid.log 2>&1; then \
		echo "reset_x passed an out_valid without reset"; exit 1; \
	fi
	@grep -q "^  rtl out_valid: FAIL" $(RESET_X_WRONG)/out_valid.log || { echo "reset_x missed out_valid"; exit 1; }
	@if $(PYTHON_EXE) checks/sim/reset_x.py --runs rtl --replace rtl/clock_reset_gen.v=$(RESET_X_WRONG)/clock_reset_gen.v \
		--out $(RESET_X_WRONG)/divider > $(RESET_X_WRONG)/divider.log 2>&1; then \
		echo "reset_x passed a tx_clk divider without reset"; exit 1; \
	fi
	@grep -q "^  rtl out_clk: FAIL" $(RESET_X_WRONG)/divider.log || { echo "reset_x missed out_clk"; exit 1; }
	@grep -h "^FAIL" $(RESET_X_WRONG)/out_valid.log $(RESET_X_WRONG)/divider.log
	@echo "reset_x rejected both resets removed"

# timing and layout checks on signoff's final views of both levels
CHECK_CPUS ?= 14
CHECK_STA = taskset -c $(CHECK_CPUS) sta -no_init -no_splash -threads 1 -exit
CHECK_OPENROAD = taskset -c $(CHECK_CPUS) openroad -no_init -threads 1 -exit
CHECK_INPUTS := TOP_OUT PARTITION_OUT TOP_NETLIST PARTITION_NETLIST TOP_SPEF_SLOW TOP_SPEF_FAST \
	PARTITION_SPEF_SLOW PARTITION_SPEF_FAST SDC_FUNC SDC_SHIFT SDC_FLAT_FUNC SDC_FLAT_SHIFT TOP_DB CHECK_LOG_DIR
export $(CHECK_INPUTS)
STA_CHECKS := check-flat-timing check-lane-spread check-output-skew check-clock-insertion check-channels check-utilization
.PHONY: $(STA_CHECKS) $(addsuffix -wrong,$(STA_CHECKS))

checks: check-scan-shift check-reset-x check-gate-equiv $(STA_CHECKS)
checks-wrong: check-scan-shift-wrong check-reset-x-wrong check-gate-equiv-wrong $(addsuffix -wrong,$(STA_CHECKS))

check-flat-timing:
	$(CHECK_STA) checks/sta/flat_timing.tcl

check-lane-spread:
	$(CHECK_STA) checks/sta/lane_spread.tcl

check-output-skew:
	$(CHECK_STA) checks/sta/output_skew.tcl

check-clock-insertion:
	$(CHECK_STA) checks/sta/clock_insertion.tcl

check-channels:
	$(CHECK_OPENROAD) checks/sta/channels.tcl

# each check must fail on a bad input: $(call expect_fail,command,expected text of the FAIL line)
define expect_fail
	@mkdir -p build/checks_sta/wrong
	@if CHECK_LOG_DIR=build/checks_sta/wrong $(1) > build/checks_sta/wrong/$@.log 2>&1; then \
		echo "$@: the check passed a bad input"; exit 1; \
	fi
	@grep -q "^FAIL .*$(2)" build/checks_sta/wrong/$@.log || { echo "$@: no FAIL line naming '$(2)'"; exit 1; }
	@grep "^FAIL" build/checks_sta/wrong/$@.log
endef

check-flat-timing-wrong:
	$(call expect_fail,FLAT_SLACK_LIMIT=20 $(CHECK_STA) checks/sta/flat_timing.tcl,func slow setup WNS)

check-lane-spread-wrong:
	$(call expect_fail,LANE_SPREAD_LIMIT=0.1 $(CHECK_STA) checks/sta/lane_spread.tcl,lane 0 (u_channel0) spread)

check-output-skew-wrong:
	$(call expect_fail,OUTPUT_SKEW_LIMIT=0.1 $(CHECK_STA) checks/sta/output_skew.tcl,skew)

check-clock-insertion-wrong:
	$(call expect_fail,CLOCK_INSERTION_LIMIT=0.5 CLOCK_SKEW_LIMIT=0.01 $(CHECK_STA) checks/sta/clock_insertion.tcl,insertion)

check-channels-wrong:
	$(call expect_fail,CHANNEL_LIMIT=10 $(CHECK_OPENROAD) checks/sta/channels.tcl,channel u_channel0 to u_channel1)

# starting utilization of the floorplan's core, from both levels' synthesized netlists; the core's height
# from the netlists of the RTL freeze, since the outline is fixed there
UTILIZATION_INPUTS = $(SLOW_LIB) build/beam_channel/1_synth.stat.txt build/algenib/1_synth.stat.txt
UTILIZATION_FROZEN = flow/frozen/beam_channel_1_synth.stat.txt flow/frozen/algenib_1_synth.stat.txt
UTILIZATION_FROZEN_BUILD ?= build

check-utilization: build/beam_channel/1_synth.v build/algenib/1_synth.v
	$(PYTHON_EXE) flow/die_height.py $(UTILIZATION_INPUTS) $(ALGENIB_CORE_HEIGHT) $(UTILIZATION_FROZEN)

# the frozen netlists' counts, from a build of the RTL frozen at c666901 (release 1.1 or 1.2)
frozen-stats:
	for level in beam_channel algenib; do \
		{ echo "# yosys stat of $$level synthesized from the RTL frozen at c666901 (the base of releases 1.1 and 1.2), copied from release 1.2's build by make frozen-stats"; \
		cat $(UTILIZATION_FROZEN_BUILD)/$$level/1_synth.stat.txt; } > flow/frozen/$${level}_1_synth.stat.txt; \
	done

# the check must fail on the core of the first synthesis, which the netlist has outgrown
check-utilization-wrong: build/beam_channel/1_synth.v build/algenib/1_synth.v
	$(call expect_fail,$(PYTHON_EXE) flow/die_height.py $(UTILIZATION_INPUTS) 926.1,utilization)

# sequential equivalence of every gated unit with its revision 1 RTL and the later mends of its function,
# reset free and test_mode at 0
GATE_EQUIV_UNITS ?= top_registers record_emitter link_receiver ring_node channel_registers \
	record_processor window_loader doublet_splitter serial_divider link_sender
# units whose proof needs the reset at the first clock edge, since a gate of theirs holds a value that
# only the reset makes consistent
GATE_EQUIV_RESET_FIRST ?= link_receiver
# gated registers renamed from their reference registers, PATTERN=REPLACEMENT
GATE_EQUIV_MATCH ?= u_unit\.g_word\[([0-5])\]\.word=u_unit.area_word[\1]
GATE_EQUIV_REFERENCE ?= c8c70a3
# the link sender's eight-entry queue, the splitter's eight credits and the merge's hold of a due head,
# made on revision 1's ungated rtl/
GATE_EQUIV_REFERENCE_PATCH ?= checks/formal/reference_mend.patch
GATE_EQUIV_TIME ?= 600
GATE_EQUIV_CPUS ?= 8
GATE_EQUIV_UNPATCHED = TMPDIR=/tmp taskset -c $(GATE_EQUIV_CPUS) $(PYTHON_EXE) checks/formal/gate_equiv.py \
	--reference $(GATE_EQUIV_REFERENCE) --time $(GATE_EQUIV_TIME) $(addprefix --reset-first ,$(GATE_EQUIV_RESET_FIRST)) \
	$(foreach match,$(GATE_EQUIV_MATCH),--match '$(match)')
GATE_EQUIV = $(GATE_EQUIV_UNPATCHED) $(addprefix --reference-patch ,$(GATE_EQUIV_REFERENCE_PATCH))
GATE_EQUIV_WRONG := build/gate_equiv_wrong

check-gate-equiv:
	$(GATE_EQUIV) --out build/gate_equiv $(GATE_EQUIV_UNITS)

# the check must fail on top_registers whose configuration gate leaves out the reset, the case of
# the review's finding 23 (WINDOW keeps a written value through a core reset), on link_sender against
# revision 1 without the mend of its queue, and on a reference patch whose lines revision 1 does not hold
check-gate-equiv-wrong:
	@mkdir -p $(GATE_EQUIV_WRONG)
	sed 's/(write | !rst_n)/(write)/' rtl/top_registers.v > $(GATE_EQUIV_WRONG)/top_registers.v
	@if cmp -s rtl/top_registers.v $(GATE_EQUIV_WRONG)/top_registers.v; then \
		echo "check-gate-equiv-wrong: the configuration gate's enable was not found"; exit 1; \
	fi
	@if $(GATE_EQUIV) --out $(GATE_EQUIV_WRONG) --replace rtl/top_registers.v=$(GATE_EQUIV_WRONG)/top_registers.v \
		top_registers > $(GATE_EQUIV_WRONG)/check.log 2>&1; then \
		echo "gate_equiv passed a gate that leaves out the reset"; exit 1; \
	fi
	@grep -q "^top_registers: failed (.* found a counterexample" $(GATE_EQUIV_WRONG)/check.log || \
		{ echo "gate_equiv found no counterexample for the gate without reset"; cat $(GATE_EQUIV_WRONG)/check.log; exit 1; }
	@grep "^FAIL\|^top_registers" $(GATE_EQUIV_WRONG)/check.log
	@if $(GATE_EQUIV_UNPATCHED) --out $(GATE_EQUIV_WRONG)/unpatched link_sender > $(GATE_EQUIV_WRONG)/unpatched.log 2>&1; then \
		echo "gate_equiv passed link_sender against revision 1 without the queue's mend"; exit 1; \
	fi
	@grep -q "^link_sender: failed (.* found a counterexample" $(GATE_EQUIV_WRONG)/unpatched.log || \
		{ echo "gate_equiv found no counterexample for link_sender without the mend"; cat $(GATE_EQUIV_WRONG)/unpatched.log; exit 1; }
	@grep "^FAIL\|^link_sender" $(GATE_EQUIV_WRONG)/unpatched.log
	sed 's/^-  reg \[18:0\] queue \[0:3\];/-  reg [18:0] queue [0:7];/' $(GATE_EQUIV_REFERENCE_PATCH) > $(GATE_EQUIV_WRONG)/reference.patch
	@if cmp -s $(GATE_EQUIV_REFERENCE_PATCH) $(GATE_EQUIV_WRONG)/reference.patch; then \
		echo "check-gate-equiv-wrong: the queue's line was not found in the reference patch"; exit 1; \
	fi
	@if $(GATE_EQUIV_UNPATCHED) --reference-patch $(GATE_EQUIV_WRONG)/reference.patch --out $(GATE_EQUIV_WRONG)/misfit \
		link_sender > $(GATE_EQUIV_WRONG)/misfit.log 2>&1; then \
		echo "gate_equiv passed with a reference patch that does not apply"; exit 1; \
	fi
	@grep -q "^link_sender: error (.* does not apply to rtl/link_sender.v" $(GATE_EQUIV_WRONG)/misfit.log || \
		{ echo "gate_equiv did not reject the reference patch that does not apply"; cat $(GATE_EQUIV_WRONG)/misfit.log; exit 1; }
	@grep "^FAIL\|^link_sender" $(GATE_EQUIV_WRONG)/misfit.log
	@echo "gate_equiv rejected the gate without reset, link_sender without the mend and a patch that does not apply"

# Metal1 pin shapes on the 5 nm grid outside the kit's SRAMs and pad cells, whatever the sign-off command reads inside a
# partition; the negative case moves one pin shape of sg13g2_buf_4 by 1 nm
PIN_GRID_WRONG := build/checks_gds/pin_grid_wrong
.PHONY: check-pin-grid check-pin-grid-wrong

check-pin-grid: build/algenib/final.gds
	$(PYTHON_EXE) checks/gds/pin_grid.py $< --top algenib

check-pin-grid-wrong: build/beam_channel/final.gds
	@mkdir -p $(PIN_GRID_WRONG)
	$(PYTHON_EXE) checks/gds/move_shape.py --in $< --out $(PIN_GRID_WRONG)/moved.gds --cell sg13g2_buf_4 --layer 8/2 --dx 0.001
	@if $(PYTHON_EXE) checks/gds/pin_grid.py $(PIN_GRID_WRONG)/moved.gds --top beam_channel > $(PIN_GRID_WRONG)/check.log 2>&1; then \
		echo "pin_grid passed a pin shape moved off the grid"; exit 1; \
	fi
	@grep -q "^  off the grid: sg13g2_buf_4" $(PIN_GRID_WRONG)/check.log || { cat $(PIN_GRID_WRONG)/check.log; echo "pin_grid missed the moved shape"; exit 1; }
	@grep "^FAIL" $(PIN_GRID_WRONG)/check.log
	@echo "pin_grid rejected the moved pin shape"

# TopMetal2 lines 5 um apart beside a line wider than 5 um over a run of more than 50 um, the kit's rule TM2.bR,
# in the top's GDS, which holds the partitions'; the negative case is a layout of five pairs of lines, two of
# which break the rule
WIDE_SPACE_WRONG := build/checks_gds/wide_space_wrong
.PHONY: check-wide-space check-wide-space-wrong

check-wide-space: build/algenib/final.gds
	$(PYTHON_EXE) checks/gds/wide_space.py $< --top algenib

check-wide-space-wrong:
	@mkdir -p $(WIDE_SPACE_WRONG)
	$(PYTHON_EXE) checks/gds/wide_space_layout.py $(WIDE_SPACE_WRONG)/layout.gds
	@if $(PYTHON_EXE) checks/gds/wide_space.py $(WIDE_SPACE_WRONG)/layout.gds --top wide_space_case > $(WIDE_SPACE_WRONG)/check.log 2>&1; then \
		echo "wide_space passed two pairs of lines that break TM2.bR"; exit 1; \
	fi
	@for place in "(50.00, 12.00): space 4.000 um over 100.00 um" "(250.00, 12.00): space 4.000 um over 100.00 um"; do \
		grep -qF "  TM2.bR at $$place" $(WIDE_SPACE_WRONG)/check.log || { cat $(WIDE_SPACE_WRONG)/check.log; echo "wide_space missed the pair at $$place"; exit 1; }; \
	done
	@grep -q "^FAIL wide space: 2 markers of TM2.bR" $(WIDE_SPACE_WRONG)/check.log || { cat $(WIDE_SPACE_WRONG)/check.log; echo "wide_space marked a pair that keeps the rule"; exit 1; }
	@grep "^FAIL" $(WIDE_SPACE_WRONG)/check.log
	@echo "wide_space rejected the two pairs that break TM2.bR and passed the three that keep it"
