# the partition's link rule and the top's merge hold, each with a negative case on the RTL of fe52204, the
# commit before both mends, and the top's merge room, with a negative case on the RTL of f9ce443

.PHONY: check-link-rule check-link-rule-wrong check-merge-hold check-merge-hold-wrong check-merge-room \
	check-merge-room-wrong

BENCH_OUT := build/bench
BENCH_FAULTY := fe52204
BENCH_FAULTY_RTL := $(BENCH_OUT)/rtl_$(BENCH_FAULTY)
BENCH_ROOM_FAULTY := f9ce443
BENCH_ROOM_FAULTY_RTL := $(BENCH_OUT)/rtl_$(BENCH_ROOM_FAULTY)
BENCH_RUN = $(PYTHON_EXE) checks/bench/run_bench.py

check-link-rule:
	$(BENCH_RUN) link-rule --mac-lanes 4,8 --out $(BENCH_OUT)/link_rule

check-merge-hold:
	$(BENCH_RUN) merge-hold --out $(BENCH_OUT)/merge_hold

check-merge-room:
	$(BENCH_RUN) merge-room --out $(BENCH_OUT)/merge_room

# the RTL of commit COMMIT in build/bench/rtl_COMMIT, taken again on every run
bench-rtl-%:
	@rm -rf $(BENCH_OUT)/rtl_$*
	@mkdir -p $(BENCH_OUT)/rtl_$*
	@files=$$(git ls-tree --name-only $* rtl/) && [ -n "$$files" ] || { echo "no rtl/ at $*"; exit 1; }; \
	for file in $$files; do git show $*:$$file > $(BENCH_OUT)/rtl_$*/$${file#rtl/} || exit 1; done

# the test must fail on the RTL whose link_valid falls inside each pulse, at both MAC_LANES values
check-link-rule-wrong: bench-rtl-$(BENCH_FAULTY)
	@status=0; $(BENCH_RUN) link-rule --rtl $(BENCH_FAULTY_RTL) --mac-lanes 4,8 --out $(BENCH_OUT)/link_rule_wrong \
		> $(BENCH_OUT)/link_rule_wrong.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ]; then echo "link rule test gave status $$status on $(BENCH_FAULTY), see $(BENCH_OUT)/link_rule_wrong.log"; exit 1; fi
	@grep -q "^FAIL link-rule MAC_LANES 4, link-rule MAC_LANES 8$$" $(BENCH_OUT)/link_rule_wrong.log || \
		{ echo "link rule test did not fail both MAC_LANES values on $(BENCH_FAULTY)"; exit 1; }
	@grep -q "error: link_valid low inside pulse" $(BENCH_OUT)/link_rule_wrong.log || \
		{ echo "link rule test missed the gaps on $(BENCH_FAULTY)"; exit 1; }
	@grep -E "LINK RULE FAIL|with link_ready high \(single singlet\)|^FAIL" $(BENCH_OUT)/link_rule_wrong.log
	@echo "link rule test rejected the RTL of $(BENCH_FAULTY)"

# the test must fail on the RTL that splits the second particle into two events
check-merge-hold-wrong: bench-rtl-$(BENCH_FAULTY)
	@status=0; $(BENCH_RUN) merge-hold --rtl $(BENCH_FAULTY_RTL) --out $(BENCH_OUT)/merge_hold_wrong \
		> $(BENCH_OUT)/merge_hold_wrong.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ]; then echo "merge hold test gave status $$status on $(BENCH_FAULTY), see $(BENCH_OUT)/merge_hold_wrong.log"; exit 1; fi
	@grep -q "MERGE HOLD FAIL" $(BENCH_OUT)/merge_hold_wrong.log || \
		{ echo "merge hold test gave no verdict on $(BENCH_FAULTY)"; exit 1; }
	@grep -q "error: event 1 holds 2 blocks, expected 3" $(BENCH_OUT)/merge_hold_wrong.log || \
		{ echo "merge hold test missed the split particle on $(BENCH_FAULTY)"; exit 1; }
	@grep -E "^  event [0-9]:|MERGE HOLD FAIL|^FAIL" $(BENCH_OUT)/merge_hold_wrong.log
	@echo "merge hold test rejected the RTL of $(BENCH_FAULTY)"

# the test must fail on the RTL that splits a particle's pulses into one-block events once the output FIFO fills
check-merge-room-wrong: bench-rtl-$(BENCH_ROOM_FAULTY)
	@status=0; $(BENCH_RUN) merge-room --rtl $(BENCH_ROOM_FAULTY_RTL) --out $(BENCH_OUT)/merge_room_wrong \
		> $(BENCH_OUT)/merge_room_wrong.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ]; then echo "merge room test gave status $$status on $(BENCH_ROOM_FAULTY), see $(BENCH_OUT)/merge_room_wrong.log"; exit 1; fi
	@grep -q "MERGE ROOM FAIL" $(BENCH_OUT)/merge_room_wrong.log || \
		{ echo "merge room test gave no verdict on $(BENCH_ROOM_FAULTY)"; exit 1; }
	@grep -q "error: event 31 holds 1 blocks, expected 4" $(BENCH_OUT)/merge_room_wrong.log || \
		{ echo "merge room test missed the split particle on $(BENCH_ROOM_FAULTY)"; exit 1; }
	@grep -E "^  event (29|3[0-3]):|^  error: event 31 |^  event count|MERGE ROOM FAIL|^FAIL" $(BENCH_OUT)/merge_room_wrong.log
	@echo "merge room test rejected the RTL of $(BENCH_ROOM_FAULTY)"
