ANTENNA_CPUS ?= 12,13
ANTENNA_THREADS ?= 2
ANTENNA_SHARE ?= 0.9
ANTENNA_LEVELS ?= beam_channel algenib
ANTENNA_KIT_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_DECK := build/antenna_strict.drc
ANTENNA_WRONG := build/antenna_strict_wrong
ANTENNA_SCRIPT = $(PYTHON_EXE) flow/gds/antenna_ratio.py --share $(ANTENNA_SHARE)

.PHONY: antenna-strict antenna-strict-wrong

# The stricter reading takes the cumulative ratio layer by layer, as the wafer is built: a diffusion (a
# driver's output or a diode) protects a gate only from the metal that first joins it to the gate upward, and
# every ratio is held to the limit without a diode. Markers start at the reported share of that limit. Each
# edit is checked, since a kit deck that no longer matches would give the kit's own reading.
$(ANTENNA_DECK): $(ANTENNA_KIT_DECKS)/antenna.drc flow/antenna.mk
	@mkdir -p $(@D)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
		-e 's/>= #{ant_b_ratio})/>= #{ant_b_ratio * $(ANTENNA_SHARE)})/; s/>= #{ant_d_ratio})/>= #{ant_d_ratio * $(ANTENNA_SHARE)})/' \
		-e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_KIT_DECKS)'|" $< > $@.new
	@for edit in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' \
		'>= #{ant_b_ratio * $(ANTENNA_SHARE)})' '>= #{ant_d_ratio * $(ANTENNA_SHARE)})' "script_dir = '$(ANTENNA_KIT_DECKS)'"; do \
		grep -qF "$$edit" $@.new || { echo "the kit's antenna deck no longer takes the edit: $$edit"; rm $@.new; exit 1; }; \
	done
	mv $@.new $@

# KLayout resolves a relative report path from the layout's folder and exits with 0 when it cannot write
# there, so paths are absolute and the report must exist.
build/%/antenna_strict.lyrdb: build/%/final.gds $(ANTENNA_DECK)
	@mkdir -p build/$*/logs
	rm -f $@
	taskset -c $(ANTENNA_CPUS) klayout -b -r $(ANTENNA_DECK) -rd input=$(abspath $<) -rd topcell=$(or $(antenna_top_$*),$*) \
		-rd report=$(abspath $@) -rd threads=$(ANTENNA_THREADS) > build/$*/logs/antenna_strict.log 2>&1
	@test -s $@ || { echo "the antenna deck wrote no report; see build/$*/logs/antenna_strict.log"; exit 1; }

# Each level's top cell and the placed DEFs that name its instances: beam_channel, the partition's own;
# algenib, the top's and the partition's, which the top's GDS holds. A metal change of the top that keeps the cell
# name algenib sets antenna_top_LEVEL = algenib.
antenna_defs_beam_channel = beam_channel=build/beam_channel/final.def
antenna_defs_algenib = algenib=build/algenib/final.def beam_channel=build/beam_channel/final.def

antenna-strict: $(foreach level,$(ANTENNA_LEVELS),build/$(level)/antenna_strict.lyrdb)
	@mkdir -p $(foreach level,$(ANTENNA_LEVELS),build/$(level)/reports)
	@status=0; $(foreach level,$(ANTENNA_LEVELS),\
		defs=; for def in $(antenna_defs_$(level)); do [ -f $${def#*=} ] && defs="$$defs --def $$def"; done; \
		taskset -c $(ANTENNA_CPUS) $(ANTENNA_SCRIPT) build/$(level)/antenna_strict.lyrdb --gds build/$(level)/final.gds \
			--top $(or $(antenna_top_$(level)),$(level)) $$defs --out build/$(level)/reports/antenna_strict.txt || status=1;) \
	exit $$status

# the script must fail on an empty report, on a cut one, and on a layout with a gate over the share
antenna-strict-wrong: $(ANTENNA_DECK)
	@mkdir -p $(ANTENNA_WRONG)
	rm -f $(ANTENNA_WRONG)/*.lyrdb
	$(PYTHON_EXE) tests/cases/antenna_layout.py $(ANTENNA_WRONG)/layout.gds
	taskset -c $(ANTENNA_CPUS) klayout -b -r $(ANTENNA_DECK) -rd input=$(abspath $(ANTENNA_WRONG)/layout.gds) \
		-rd topcell=antenna_case -rd report=$(abspath $(ANTENNA_WRONG)/layout.lyrdb) -rd threads=1 > $(ANTENNA_WRONG)/layout_deck.log 2>&1
	@test -s $(ANTENNA_WRONG)/layout.lyrdb || { echo "the antenna deck wrote no report for the test layout"; exit 1; }
	: > $(ANTENNA_WRONG)/empty.lyrdb
	head -c 4000 $(ANTENNA_WRONG)/layout.lyrdb > $(ANTENNA_WRONG)/cut.lyrdb
	@for case in empty cut layout; do \
		if $(ANTENNA_SCRIPT) $(ANTENNA_WRONG)/$$case.lyrdb --gds $(ANTENNA_WRONG)/layout.gds --top antenna_case \
			> $(ANTENNA_WRONG)/$$case.log 2>&1; then \
			echo "antenna_ratio.py passed the $$case case"; exit 1; \
		fi; \
		grep "^FAIL" $(ANTENNA_WRONG)/$$case.log; \
	done
	@grep -q "^gates above [0-9]*% of the limit: 1$$" $(ANTENNA_WRONG)/layout.log || { echo "antenna_ratio.py missed the gate over the share"; exit 1; }
	@echo "antenna_ratio.py rejected the empty report, the cut report and the gate over the share"
