# Layout of the codec slice and the top. PNR runs the stage scripts and
# OPENROAD draws the pictures; both come from tools/tools.mk.

SLICE_BUILD   ?= build/codec_slice
SLICE_NETLIST ?= build/synth_codec_slice/codec_slice.v
SLICE_SDC     ?= constraints/codec_slice/flow.sdc
TOP_BUILD     ?= build/depth_codec
TOP_NETLIST   ?= build/synth_depth_codec/depth_codec.v
TOP_SDC       ?= constraints/depth_codec/flow.sdc

stages := 1_floorplan 2_power_grid 3_scan_swap 4_global_place 5_scan_stitch 6_detail_place \
          7_clock_tree 8_global_route 9_detail_route

slice_env = DESIGN=codec_slice BUILD_DIR=$(SLICE_BUILD) NETLIST=$(SLICE_NETLIST) SDC_FILE=$(SLICE_SDC)
top_env   = DESIGN=depth_codec BUILD_DIR=$(TOP_BUILD) NETLIST=$(TOP_NETLIST) SDC_FILE=$(TOP_SDC) \
            SLICE_BUILD=$(SLICE_BUILD)

# stage N of a level: its script, its settings and stage N-1
define stage_rule
$(2)/$(3).odb: flow/$(subst $(firstword $(subst _, ,$(3)))_,,$(3)).tcl flow/load.tcl flow/$(1).tcl $(4)
	mkdir -p $(2)
	$$($(5)_env) $$(PNR) -exit $$< > $(2)/$(3).log 2>&1 || { tail -30 $(2)/$(3).log; exit 1; }
endef
$(eval $(call stage_rule,codec_slice,$(SLICE_BUILD),1_floorplan,$(SLICE_NETLIST),slice))
$(eval $(call stage_rule,depth_codec,$(TOP_BUILD),1_floorplan,$(TOP_NETLIST) $(SLICE_BUILD)/codec_slice.lef,top))
$(foreach n,2 3 4 5 6 7 8 9, \
  $(eval $(call stage_rule,codec_slice,$(SLICE_BUILD),$(word $(n),$(stages)), \
    $(SLICE_BUILD)/$(word $(shell expr $(n) - 1),$(stages)).odb,slice)) \
  $(eval $(call stage_rule,depth_codec,$(TOP_BUILD),$(word $(n),$(stages)), \
    $(TOP_BUILD)/$(word $(shell expr $(n) - 1),$(stages)).odb,top)))

# abstract of the routed slice for the top, a session for each corner's view
SLICE_ABSTRACT_STAGE ?= 9_detail_route
$(SLICE_BUILD)/codec_slice.lef: flow/abstract.tcl $(SLICE_BUILD)/$(SLICE_ABSTRACT_STAGE).odb
	for corner in slow typical fast; do \
	  $(slice_env) STAGE=$(SLICE_ABSTRACT_STAGE) VIEW_CORNER=$$corner $(PNR) -exit $< > $(SLICE_BUILD)/abstract_$$corner.log 2>&1 \
	    || { tail -30 $(SLICE_BUILD)/abstract_$$corner.log; exit 1; }; \
	done

# reports of a stage, its picture and the floorplan check
$(SLICE_BUILD)/reports/%.summary: $(SLICE_BUILD)/%.odb flow/report.tcl
	$(slice_env) STAGE=$* $(PNR) -exit flow/report.tcl > $(SLICE_BUILD)/report_$*.log 2>&1 \
	  || { tail -30 $(SLICE_BUILD)/report_$*.log; exit 1; }
$(TOP_BUILD)/reports/%.summary: $(TOP_BUILD)/%.odb flow/report.tcl
	$(top_env) STAGE=$* $(PNR) -exit flow/report.tcl > $(TOP_BUILD)/report_$*.log 2>&1 \
	  || { tail -30 $(TOP_BUILD)/report_$*.log; exit 1; }

doc/images/codec_slice_placed.png: $(SLICE_BUILD)/6_detail_place.odb flow/picture.tcl
	$(slice_env) DEF=$(SLICE_BUILD)/6_detail_place.def IMAGE=$@ RESOLUTION=0.25 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit flow/picture.tcl > $(SLICE_BUILD)/picture.log 2>&1 || { tail $(SLICE_BUILD)/picture.log; exit 1; }
doc/images/depth_codec_placed.png: $(TOP_BUILD)/6_detail_place.odb flow/picture.tcl
	$(top_env) DEF=$(TOP_BUILD)/6_detail_place.def IMAGE=$@ RESOLUTION=0.5 DENSITY=1 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit flow/picture.tcl > $(TOP_BUILD)/picture.log 2>&1 || { tail $(TOP_BUILD)/picture.log; exit 1; }

.PHONY: slice-floorplan slice-place slice-cts slice-route slice-abstract slice-check slice-picture \
        top-floorplan top-place top-cts top-route top-check top-picture
slice-floorplan: $(SLICE_BUILD)/2_power_grid.odb
slice-place: $(SLICE_BUILD)/reports/6_detail_place.summary
slice-cts: $(SLICE_BUILD)/reports/7_clock_tree.summary
slice-route: $(SLICE_BUILD)/9_detail_route.odb
slice-abstract: $(SLICE_BUILD)/codec_slice.lef
slice-picture: doc/images/codec_slice_placed.png
slice-check: $(SLICE_BUILD)/6_detail_place.odb
	python3 scripts/check_floorplan.py --def $(SLICE_BUILD)/6_detail_place.def --settings flow/codec_slice.tcl
top-floorplan: $(TOP_BUILD)/2_power_grid.odb
top-place: $(TOP_BUILD)/reports/6_detail_place.summary
top-cts: $(TOP_BUILD)/reports/7_clock_tree.summary
top-route: $(TOP_BUILD)/9_detail_route.odb
top-picture: doc/images/depth_codec_placed.png
top-check: $(TOP_BUILD)/6_detail_place.odb
	python3 scripts/check_floorplan.py --def $(TOP_BUILD)/6_detail_place.def --settings flow/depth_codec.tcl \
	  --lef $(SLICE_BUILD)/codec_slice.lef
