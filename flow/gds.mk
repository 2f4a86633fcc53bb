GDS_CPUS ?= 4,5
GDS_PYTHON = taskset -c $(GDS_CPUS) $(PYTHON_EXE)
GDS_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
GDS_STREAM = $(GDS_PYTHON) flow/gds/stream.py --tech $(GDS_PLATFORM)/sg13g2.lyt --map $(GDS_PLATFORM)/sg13g2.map \
	--layers $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp --allow-empty 'RM_IHPSG13_[12]P_BITKIT_16x2_.*' \
	--lef $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef --lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	--gds $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
gds_srams = $(foreach macro,$(1),--lef $(KIT)/sg13g2_sram/lef/$(macro).lef --gds $(KIT)/sg13g2_sram/gds/$(macro).gds)

.PHONY: gds gds-density
gds: build/beam_channel/final.gds build/algenib/final.gds
gds-density: build/beam_channel/reports/gds_density.txt build/algenib/reports/gds_density.txt

build/%/final.def: build/%/final.odb flow/write_def.tcl
	@mkdir -p build/$*/logs
	DB=$< DEF=$@ taskset -c $(GDS_CPUS) $(OPENROAD) flow/write_def.tcl > build/$*/logs/final_def.log 2>&1

build/beam_channel/stream.gds: build/beam_channel/final.def flow/gds/stream.py
	@mkdir -p build/beam_channel/reports
	$(GDS_STREAM) $(call gds_srams,RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist) \
		--def $< --top beam_channel --out $@ --report build/beam_channel/reports/gds_stream.txt

# The partition carries its own fill up to TopMetal1: the top may put no device layer over it, and one
# filled copy serves all four instances. The top fills its own area, and TopMetal2 everywhere.
build/beam_channel/final.gds: build/beam_channel/stream.gds flow/gds/fill.py
	$(GDS_PYTHON) flow/gds/fill.py --in $< --out $@ --top beam_channel --inset 5 \
		--layers Activ,GatPoly,Metal1,Metal2,Metal3,Metal4,Metal5,TopMetal1 \
		--macro 'RM_IHPSG13_.*=Metal1,Metal2,Metal3,Metal4' > build/beam_channel/reports/gds_fill.txt

ALGENIB_STREAM = $(GDS_STREAM) $(call gds_srams,RM_IHPSG13_2P_512x32_c2_bm_bist) \
	--lef $(KIT)/sg13g2_io/lef/sg13g2_io.lef --gds $(KIT)/sg13g2_io/gds/sg13g2_io.gds \
	--lef $(GDS_PLATFORM)/lef/bondpad_70x70.lef --gds $(GDS_PLATFORM)/gds/bondpad_70x70.gds

build/algenib/stream.gds: build/algenib/final.def build/beam_channel/final.gds $(ALGENIB_VIEWS)/beam_channel.lef flow/gds/stream.py
	@mkdir -p build/algenib/reports
	$(ALGENIB_STREAM) \
		--lef $(ALGENIB_VIEWS)/beam_channel.lef --block beam_channel=build/beam_channel/final.gds \
		--def $< --top algenib --out $@ --report build/algenib/reports/gds_stream.txt

build/algenib/seal.gds: build/algenib/stream.gds flow/gds/seal.py
	$(GDS_PYTHON) flow/gds/seal.py --gds $< --top algenib --out $@

# The pad ring takes Metal2 fill: its pads carry 7 to 31% Metal2 and its fillers and corners none, and kept
# free over the 29% of the die that they cover, global Metal2 read 31.9% against the deck's 35% (M2.j).
# The other layers keep the pad cells free: Metal3 to TopMetal1 cover about 80% of each of them.
ALGENIB_FILL = $(GDS_PYTHON) flow/gds/fill.py --top algenib --inset 40 \
	--solid 'bondpad_70x70' \
	--macro 'sg13g2_(IOPad.*|Corner|Filler[0-9]+)=Metal1,Metal3,Metal4,Metal5,TopMetal1,TopMetal2' \
	--macro 'RM_IHPSG13_.*=Metal1,Metal2,Metal3,Metal4' \
	--macro 'beam_channel=Metal1,Metal2,Metal3,Metal4,Metal5,TopMetal1'

build/algenib/final.gds: build/algenib/stream.gds build/algenib/seal.gds flow/gds/fill.py
	$(ALGENIB_FILL) --in $< --seal build/algenib/seal.gds --out $@ > build/algenib/reports/gds_fill.txt

build/%/reports/gds_density.txt: build/%/final.gds flow/gds/density.py
	$(GDS_PYTHON) flow/gds/density.py $< --top $* > $@
