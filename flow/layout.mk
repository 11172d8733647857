# Layout of the codec slice and the top. PNR runs the stage scripts and
# OPENROAD draws the pictures; both come from tools/tools.mk.

SLICE_BUILD   ?= build/codec_slice
SLICE_NETLIST ?= build/synth_codec_slice/codec_slice.v
SLICE_SDC     ?= constraints/codec_slice/flow.sdc
TOP_BUILD     ?= build/depth_codec
TOP_NETLIST   ?= build/synth_depth_codec/depth_codec.v
TOP_SDC       ?= constraints/depth_codec/flow.sdc

stages := 1_floorplan 2_power_grid 3_scan_swap 4_global_place 4_spare_cells 5_scan_stitch 6_detail_place \
          7_clock_tree 8_global_route 9_detail_route 10_eco

slice_env = DESIGN=codec_slice BUILD_DIR=$(SLICE_BUILD) NETLIST=$(SLICE_NETLIST) SDC_FILE=$(SLICE_SDC) \
            OPENROAD=$(OPENROAD)
top_env   = DESIGN=depth_codec BUILD_DIR=$(TOP_BUILD) NETLIST=$(TOP_NETLIST) SDC_FILE=$(TOP_SDC) \
            SLICE_BUILD=$(SLICE_BUILD) OPENROAD=$(OPENROAD)

# stage N of a level: its script, its settings and stage N-1
define stage_rule
$(2)/$(3).odb: flow/$(subst $(firstword $(subst _, ,$(3)))_,,$(3)).tcl flow/load.tcl flow/$(1).tcl \
  $(wildcard constraints/$(1)/*.sdc) $(4)
	mkdir -p $(2)
	$$($(5)_env) $$(PNR) -exit $$< > $(2)/$(3).log 2>&1 || { tail -30 $(2)/$(3).log; exit 1; }
endef
$(eval $(call stage_rule,codec_slice,$(SLICE_BUILD),1_floorplan,$(SLICE_NETLIST),slice))
$(eval $(call stage_rule,depth_codec,$(TOP_BUILD),1_floorplan,$(TOP_NETLIST) $(SLICE_BUILD)/codec_slice.lef,top))
$(foreach n,2 3 4 5 6 7 8 9 10 11, \
  $(eval $(call stage_rule,codec_slice,$(SLICE_BUILD),$(word $(n),$(stages)), \
    $(SLICE_BUILD)/$(word $(shell expr $(n) - 1),$(stages)).odb,slice)) \
  $(eval $(call stage_rule,depth_codec,$(TOP_BUILD),$(word $(n),$(stages)), \
    $(TOP_BUILD)/$(word $(shell expr $(n) - 1),$(stages)).odb,top)))

# abstract of the routed slice for the top, a session for each corner's view
SLICE_ABSTRACT_STAGE ?= 10_eco
$(SLICE_BUILD)/codec_slice.lef: flow/abstract.tcl $(SLICE_BUILD)/$(SLICE_ABSTRACT_STAGE).odb
	for corner in slow typical fast; do \
	  $(slice_env) STAGE=$(SLICE_ABSTRACT_STAGE) VIEW_CORNER=$$corner $(PNR) -exit $< > $(SLICE_BUILD)/abstract_$$corner.log 2>&1 \
	    || { tail -30 $(SLICE_BUILD)/abstract_$$corner.log; exit 1; }; \
	done
	sed -i '1s|^# generated-by: .*|# Abstract of the routed codec_slice, written by flow/abstract.tcl|' $@
	for corner in slow typical fast; do \
	  sed -i "1s|^/\* generated-by: .*|/* Timing view of the routed codec_slice at the $$corner corner, written by flow/abstract.tcl */|" \
	    $(SLICE_BUILD)/codec_slice_$$corner.lib; \
	done
	! grep -l 'generated-by' $@ $(SLICE_BUILD)/codec_slice_*.lib

# GDS: KLayout streams the routed DEF and merges the kit's cell layouts, and
# at the top the slice's own GDS. Its technology file names the LEFs by full
# path, because relative ones would count from the DEF's folder. The SRAMs
# have no layout and stay empty cells.
KLAYOUT ?= klayout
KIT_DIR := $(FLOW_HOME)/platforms/asap7
KIT_CELL_GDS := $(foreach vt,L R SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KIT_LEFS := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SRAM_LEFS := $(KIT_DIR)/lef/fakeram_256x128.lef $(KIT_DIR)/lef/fakeram_256x64.lef

# $(1) design, $(2) build folder, $(3) LEFs, $(4) layouts to merge
define stream_gds
	sed 's|<lef-files>.*</lef-files>|$(foreach lef,$(3),<lef-files>$(abspath $(lef))</lef-files>)|' \
	  $(KIT_DIR)/KLayout/asap7.lyt > $(2)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram_.*' $(KLAYOUT) -zz -rd design_name=$(1) -rd in_def=$(2)/10_eco.def \
	  -rd in_files="$(4)" -rd seal_file= -rd layer_map= -rd tech_file=$(2)/klayout.lyt -rd out_file=$(2)/$(1).gds \
	  -r $(FLOW_HOME)/util/def2stream.py > $(2)/gds.log 2>&1 || { tail -20 $(2)/gds.log; exit 1; }
endef

# The top's wires end on the slice's pins, which the stream writes on the pin
# datatype alone, so the slice's pins are drawn as metal too. Both levels are
# written again without the stream's dates.
$(SLICE_BUILD)/codec_slice.gds: $(SLICE_BUILD)/10_eco.odb flow/pin_metal.py
	$(call stream_gds,codec_slice,$(SLICE_BUILD),$(KIT_LEFS) $(SRAM_LEFS),$(KIT_CELL_GDS))
	$(KLAYOUT) -zz -rd gds=$@ -r flow/pin_metal.py >> $(SLICE_BUILD)/gds.log 2>&1 || { tail -20 $(SLICE_BUILD)/gds.log; exit 1; }

$(TOP_BUILD)/depth_codec.gds: $(TOP_BUILD)/10_eco.odb $(SLICE_BUILD)/codec_slice.gds flow/gds_no_dates.py
	$(call stream_gds,depth_codec,$(TOP_BUILD),$(KIT_LEFS) $(SLICE_BUILD)/codec_slice.lef,$(KIT_CELL_GDS) $(SLICE_BUILD)/codec_slice.gds)
	$(KLAYOUT) -zz -rd gds=$@ -r flow/gds_no_dates.py >> $(TOP_BUILD)/gds.log 2>&1 || { tail -20 $(TOP_BUILD)/gds.log; exit 1; }

# the routed top from its GDS: M2 to M6, each in a colour of its own. The
# slices' M7 supply straps would cover them.
TOP_PICTURE_LAYERS := 20:3060c0 30:30a030 40:c0a020 50:d04040 60:c040c0
doc/images/depth_codec_routed.png: $(TOP_BUILD)/depth_codec.gds flow/gds_picture.py
	QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -rd gds=$< -rd layers="$(TOP_PICTURE_LAYERS)" -rd image=$@ \
	  -rd width=900 -rd height=710 -r flow/gds_picture.py > $(TOP_BUILD)/gds_picture.log 2>&1 \
	  || { tail $(TOP_BUILD)/gds_picture.log; exit 1; }

# the top's floorplan from the routed DEFs: slices, their SRAMs, the top's own cells and the clock entry
doc/images/depth_codec_floorplan.png: $(TOP_BUILD)/10_eco.odb $(SLICE_BUILD)/10_eco.odb \
  $(SLICE_BUILD)/codec_slice.lef flow/floorplan_picture.py
	QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -rd top_def=$(TOP_BUILD)/10_eco.def \
	  -rd slice_def=$(SLICE_BUILD)/10_eco.def \
	  -rd lefs="$(SLICE_BUILD)/codec_slice.lef $(SRAM_LEFS) $(KIT_LEFS)" -rd image=$@ -rd width=660 \
	  -r flow/floorplan_picture.py > $(TOP_BUILD)/floorplan_picture.log 2>&1 \
	  || { tail $(TOP_BUILD)/floorplan_picture.log; exit 1; }

# the top's clock distribution from the routed DEF: the designed nets by level over the slice outlines
doc/images/depth_codec_clock.png: $(TOP_BUILD)/10_eco.odb $(SLICE_BUILD)/codec_slice.lef flow/clock_picture.py
	QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -rd def=$(TOP_BUILD)/10_eco.def \
	  -rd lefs="$(SLICE_BUILD)/codec_slice.lef $(KIT_LEFS)" -rd image=$@ -rd width=900 \
	  -r flow/clock_picture.py > $(TOP_BUILD)/clock_picture.log 2>&1 \
	  || { tail $(TOP_BUILD)/clock_picture.log; exit 1; }

# reports of a stage, its picture and the floorplan check
$(SLICE_BUILD)/reports/%.summary: $(SLICE_BUILD)/%.odb flow/report.tcl
	$(slice_env) STAGE=$* $(PNR) -exit flow/report.tcl > $(SLICE_BUILD)/report_$*.log 2>&1 \
	  || { tail -30 $(SLICE_BUILD)/report_$*.log; exit 1; }
$(TOP_BUILD)/reports/%.summary: $(TOP_BUILD)/%.odb flow/report.tcl
	$(top_env) STAGE=$* $(PNR) -exit flow/report.tcl > $(TOP_BUILD)/report_$*.log 2>&1 \
	  || { tail -30 $(TOP_BUILD)/report_$*.log; exit 1; }

# worst setup paths of a placed slice, and those of its encoder's row recurrence
$(SLICE_BUILD)/reports/%.paths.txt: $(SLICE_BUILD)/%.odb flow/encoder_paths.tcl
	$(slice_env) STAGE=$* OUT=$(SLICE_BUILD)/reports/$*.paths $(PNR) -exit flow/encoder_paths.tcl \
	  > $(SLICE_BUILD)/paths_$*.log 2>&1 || { tail -30 $(SLICE_BUILD)/paths_$*.log; exit 1; }

SLICE_PICTURE ?= doc/images/codec_slice_placed.png
$(SLICE_PICTURE): $(SLICE_BUILD)/6_detail_place.odb flow/picture.tcl
	$(slice_env) DEF=$(SLICE_BUILD)/6_detail_place.def IMAGE=$@ RESOLUTION=0.25 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit flow/picture.tcl > $(SLICE_BUILD)/picture.log 2>&1 || { tail $(SLICE_BUILD)/picture.log; exit 1; }
doc/images/depth_codec_placed.png: $(TOP_BUILD)/6_detail_place.odb flow/picture.tcl
	$(top_env) DEF=$(TOP_BUILD)/6_detail_place.def IMAGE=$@ RESOLUTION=0.5 DENSITY=1 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit flow/picture.tcl > $(TOP_BUILD)/picture.log 2>&1 || { tail $(TOP_BUILD)/picture.log; exit 1; }

.PHONY: slice-floorplan slice-place slice-cts slice-route slice-abstract slice-gds slice-check slice-picture \
        top-floorplan top-place top-cts top-route top-gds top-check top-picture top-routed-picture top-floorplan-picture \
        top-clock-picture
slice-floorplan: $(SLICE_BUILD)/2_power_grid.odb
slice-place: $(SLICE_BUILD)/reports/6_detail_place.summary
slice-cts: $(SLICE_BUILD)/reports/7_clock_tree.summary
slice-route: $(SLICE_BUILD)/10_eco.odb
slice-abstract: $(SLICE_BUILD)/codec_slice.lef
slice-gds: $(SLICE_BUILD)/codec_slice.gds
slice-picture: $(SLICE_PICTURE)
slice-check: $(SLICE_BUILD)/6_detail_place.odb
	python3 scripts/check_floorplan.py --def $(SLICE_BUILD)/6_detail_place.def --settings flow/codec_slice.tcl
top-floorplan: $(TOP_BUILD)/2_power_grid.odb
top-place: $(TOP_BUILD)/reports/6_detail_place.summary
top-cts: $(TOP_BUILD)/reports/7_clock_tree.summary
top-route: $(TOP_BUILD)/10_eco.odb
top-gds: $(TOP_BUILD)/depth_codec.gds
top-routed-picture: doc/images/depth_codec_routed.png
top-floorplan-picture: doc/images/depth_codec_floorplan.png
top-clock-picture: doc/images/depth_codec_clock.png
top-picture: doc/images/depth_codec_placed.png
top-check: $(TOP_BUILD)/6_detail_place.odb
	python3 scripts/check_floorplan.py --def $(TOP_BUILD)/6_detail_place.def --settings flow/depth_codec.tcl \
	  --lef $(SLICE_BUILD)/codec_slice.lef
