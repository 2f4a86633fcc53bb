# Full sign-off: both levels rebuilt to GDS, `signoff run` on each (both modes, every corner), and the
# project's own checks. Every run goes on whatever the one before gave; the target fails unless all passed.
# make signoff SIGNOFF_RECORD=--record renews runs/signoff.csv.
SIGNOFF_RECORD ?=
SIGNOFF_JOBS ?= 6
SIGNOFF_CPUS ?= 4-11
SIGNOFF_STATUS := build/signoff_status

.PHONY: signoff signoff-partition signoff-partition-run signoff-top-layout signoff-top signoff-checks signoff-eco-tools

signoff:
	@rm -rf $(SIGNOFF_STATUS) && mkdir -p $(SIGNOFF_STATUS)
	-$(MAKE) build/beam_channel/final.gds
	-$(MAKE) -j2 signoff-partition-run signoff-top-layout
	-$(MAKE) signoff-top
	-$(MAKE) signoff-checks
	@$(PYTHON_EXE) flow/signoff_summary.py $(SIGNOFF_STATUS)

signoff-partition:
	$(MAKE) build/beam_channel/final.gds
	$(MAKE) signoff-partition-run

# The partition's sign-off run and the top's layout go side by side on their own cores (SIGNOFF_CPUS and
# ALGENIB_CPUS); the top's run reads the partition's report, so it comes after both.
signoff-partition-run:
	@mkdir -p build/signoff $(SIGNOFF_STATUS)
	taskset -c $(SIGNOFF_CPUS) $(SIGNOFF) signoff/beam_channel.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) \
		--out build/signoff/beam_channel > build/signoff/beam_channel.log 2>&1; echo $$? > $(SIGNOFF_STATUS)/beam_channel
	@tail -1 build/signoff/beam_channel.log

signoff-top-layout:
	$(MAKE) algenib-views
	$(MAKE) build/algenib/final.gds

signoff-top: signoff-top-layout
	@mkdir -p build/signoff $(SIGNOFF_STATUS)
	taskset -c $(SIGNOFF_CPUS) $(SIGNOFF) signoff/algenib.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) \
		--out build/signoff/algenib > build/signoff/algenib.log 2>&1; echo $$? > $(SIGNOFF_STATUS)/algenib
	@tail -1 build/signoff/algenib.log

# each check and its negative case; a check that cannot run counts as failed
OWN_CHECKS := check-scan-shift check-reset-x check-flat-timing check-lane-spread check-output-skew \
	check-clock-insertion check-channels check-utilization check-gate-equiv check-power-window check-power-settings \
	check-link-rule check-merge-hold check-merge-room check-pin-grid check-wide-space

signoff-checks:
	@mkdir -p $(SIGNOFF_STATUS)/checks build/signoff/checks
	@for check in $(OWN_CHECKS); do \
		$(MAKE) $$check > build/signoff/checks/$$check.log 2>&1; echo $$? > $(SIGNOFF_STATUS)/checks/$$check; \
		$(MAKE) $$check-wrong > build/signoff/checks/$$check-wrong.log 2>&1; echo $$? > $(SIGNOFF_STATUS)/checks/$$check-wrong; \
		tail -1 build/signoff/checks/$$check.log; \
	done

# The tools of a later metal change, the base checksum check and the mask comparison, are seen to fail on a
# changed DEF and on moved shapes of a build. This layout needs neither, so make signoff leaves them out.
signoff-eco-tools:
	$(MAKE) check-base-wrong
	$(MAKE) check-masks-wrong
