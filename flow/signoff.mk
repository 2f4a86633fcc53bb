# Full sign-off: both levels rebuilt to GDS, `signoff run` on each (both modes, every corner), and the
# project's own checks. Every run goes on whatever the one before gave; the target fails unless all passed.
# make signoff SIGNOFF_RECORD=--record renews runs/signoff.csv.
SIGNOFF_RECORD ?=
SIGNOFF_JOBS ?= 6
SIGNOFF_CPUS ?= 4-11
SIGNOFF_STATUS := build/signoff_status

.PHONY: signoff signoff-partition signoff-top signoff-checks signoff-revision1 signoff-revision1-checks

signoff:
	@rm -rf $(SIGNOFF_STATUS) && mkdir -p $(SIGNOFF_STATUS)
	-$(MAKE) signoff-partition
	-$(MAKE) signoff-top
	-$(MAKE) signoff-checks
	-$(MAKE) signoff-revision1
	-$(MAKE) signoff-revision1-checks
	@$(PYTHON_EXE) flow/signoff_summary.py $(SIGNOFF_STATUS)

signoff-partition:
	$(MAKE) build/beam_channel/final.gds
	@mkdir -p build/signoff
	taskset -c $(SIGNOFF_CPUS) $(SIGNOFF) signoff/beam_channel.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) \
		--out build/signoff/beam_channel > build/signoff/beam_channel.log 2>&1; echo $$? > $(SIGNOFF_STATUS)/beam_channel
	@tail -1 build/signoff/beam_channel.log

signoff-top:
	$(MAKE) algenib-views
	$(MAKE) build/algenib/final.gds
	@mkdir -p build/signoff
	taskset -c $(SIGNOFF_CPUS) $(SIGNOFF) signoff/algenib.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) \
		--out build/signoff/algenib > build/signoff/algenib.log 2>&1; echo $$? > $(SIGNOFF_STATUS)/algenib
	@tail -1 build/signoff/algenib.log

# each check and its negative case; a check that cannot run counts as failed
OWN_CHECKS := check-scan-shift check-reset-x check-flat-timing check-lane-spread check-output-skew \
	check-clock-insertion check-channels check-utilization

signoff-checks:
	@mkdir -p $(SIGNOFF_STATUS)/checks build/signoff/checks
	@for check in $(OWN_CHECKS); do \
		$(MAKE) $$check > build/signoff/checks/$$check.log 2>&1; echo $$? > $(SIGNOFF_STATUS)/checks/$$check; \
		$(MAKE) $$check-wrong > build/signoff/checks/$$check-wrong.log 2>&1; echo $$? > $(SIGNOFF_STATUS)/checks/$$check-wrong; \
		tail -1 build/signoff/checks/$$check.log; \
	done

# metal revision 1: the ECO on the top of release 1.1 once its checksums match, its masks against the release's,
# its own sign-off configuration, and the own checks that read the top's layout
signoff-revision1:
	$(MAKE) check-masks; echo $$? > $(SIGNOFF_STATUS)/revision1_masks
	$(MAKE) check-masks-wrong; echo $$? > $(SIGNOFF_STATUS)/revision1_masks-wrong
	$(MAKE) check-base-wrong; echo $$? > $(SIGNOFF_STATUS)/revision1_base-wrong
	$(MAKE) revision1-synth
	@mkdir -p build/signoff
	taskset -c $(SIGNOFF_CPUS) $(SIGNOFF) signoff/algenib_rev1.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) \
		--out build/signoff/algenib_rev1 > build/signoff/algenib_rev1.log 2>&1; echo $$? > $(SIGNOFF_STATUS)/algenib_rev1
	@tail -1 build/signoff/algenib_rev1.log

REVISION1_CHECKS := check-scan-shift check-reset-x check-flat-timing check-lane-spread check-output-skew \
	check-clock-insertion check-channels
REVISION1_CHECK_VARIABLES = TOP_OUT=build/signoff/algenib_rev1 TOP_DB=build/algenib_rev1/final.odb \
	SCAN_TOP_DB=build/algenib_rev1/final.odb RESET_X_TOP_NETLIST=build/signoff/algenib_rev1/layout/final.v \
	RESET_X_OPTIONS="$(foreach file,algenib record_emitter top_registers,--replace rtl/$(file).v=$(REVISION1_SOURCE)/rtl/$(file).v) \
	--out build/checks_sim/reset_x_rev1" CHECK_LOG_DIR=build/checks_sta/revision1

signoff-revision1-checks:
	@mkdir -p $(SIGNOFF_STATUS)/revision1_checks build/signoff/revision1_checks
	@for check in $(REVISION1_CHECKS); do \
		$(MAKE) $$check $(REVISION1_CHECK_VARIABLES) > build/signoff/revision1_checks/$$check.log 2>&1; \
		echo $$? > $(SIGNOFF_STATUS)/revision1_checks/$$check; \
		tail -1 build/signoff/revision1_checks/$$check.log; \
	done
