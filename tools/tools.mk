# Synthesis (gatesyn), equivalence (eqcheck), place and route (laypnr) and the simulator (poppy)

SYNTH_EXE := gatesyn
EQUIV_EXE := eqcheck
PNR := laypnr
OPENROAD := openroad
SIM_EXE := poppy

SYNTH_THREADS ?= 4
EQUIV_THREADS ?= 4
EQUIV_WALL_S ?= 1800

# Slow corner libraries in the order synthesis reads them: LVT, RVT, SLVT, then the SRAMs
KIT_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM
KIT_CELL_LIBS := $(foreach vt,LVT RVT SLVT,\
	$(KIT_LIBS)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
	$(KIT_LIBS)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(KIT_LIBS)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(KIT_LIBS)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(KIT_LIBS)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)
KIT_SRAM_LIBS := $(KIT_LIBS)/fakeram_256x128.lib $(KIT_LIBS)/fakeram_256x64.lib

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
SLICE_FILES := $(call design_files,designs/codec_slice.json)
TOP_FILES := $(call design_files,designs/depth_codec.json)

SLICE_SYNTH_DIR := build/synth_codec_slice
TOP_SYNTH_DIR := build/synth_depth_codec
SLICE_NETLIST := $(SLICE_SYNTH_DIR)/codec_slice.v
TOP_NETLIST := $(TOP_SYNTH_DIR)/depth_codec.v

# The slice's slow timing view, once the layout has written one; without it the slice is a box without arcs
SLICE_LIB ?= build/codec_slice/codec_slice_slow.lib
SLICE_LIB_USED = $(wildcard $(SLICE_LIB))

.PHONY: synth synth-slice synth-top equiv equiv-slice equiv-top

synth: synth-slice synth-top
synth-slice: $(SLICE_NETLIST)
synth-top: $(TOP_NETLIST)

# Synthesis
$(SLICE_NETLIST): tools/synth.tcl designs/codec_slice.json $(SLICE_FILES) $(wildcard constraints/codec_slice/*.sdc) | build
	rm -rf $(@D)
	mkdir -p $(@D)
	printf '%s\n' $(SLICE_FILES) > $(@D)/files.f
	$(SYNTH_EXE) --run-record $(@D)/run.json tools/synth.tcl top=codec_slice out=$(@D) files=$(@D)/files.f \
		sdc=constraints/codec_slice/func.sdc threads=$(SYNTH_THREADS) 2> $(@D)/synth.log
	grep -h 'FLOW-040\|PROOF-001' $(@D)/synth.log

$(TOP_NETLIST): tools/synth.tcl designs/depth_codec.json $(TOP_FILES) $(wildcard constraints/depth_codec/*.sdc) $(SLICE_LIB_USED) | build
	rm -rf $(@D)
	mkdir -p $(@D)
	printf '%s\n' $(TOP_FILES) > $(@D)/files.f
	$(SYNTH_EXE) --run-record $(@D)/run.json tools/synth.tcl top=depth_codec out=$(@D) files=$(@D)/files.f \
		sdc=constraints/depth_codec/func.sdc threads=$(SYNTH_THREADS) blackbox=codec_slice \
		$(addprefix macro_lib=,$(SLICE_LIB_USED)) 2> $(@D)/synth.log
	grep -h 'FLOW-040\|PROOF-001' $(@D)/synth.log

# Equivalence against the RTL. eqcheck takes no path through a link, so it runs in the real build folder,
# with its inputs one folder below.
EQUIV_LIBS := $(KIT_CELL_LIBS) $(KIT_SRAM_LIBS)
comma := ,
space := $(subst ,, )

# $(1) level, $(2) netlist, $(3) stages, $(4) job template, $(5) folder name, $(6) ports the netlist lacks
define equiv_run
	rm -rf $(realpath build)/$(5)
	mkdir -p $(realpath build)/$(5)/in
	cp $(2) $(realpath build)/$(5)/in/netlist.v
	$(if $(3),cp -r $(3) $(realpath build)/$(5)/in/stages)
	$(if $(6),python3 tools/eqcheck/remove_ports.py $(realpath build)/$(5)/in/netlist.v $(6))
	@$(SYNTH_EXE) ref --top $(1) $(addprefix --lib ,$(EQUIV_LIBS)) $(if $(filter depth_codec,$(1)),--blackbox codec_slice) \
		$(addprefix --remove-port ,$(6)) --findings $(realpath build)/$(5)/in/reference.findings \
		-o $(realpath build)/$(5)/in/reference.v $(call design_files,designs/$(1).json) 2> $(realpath build)/$(5)/reference.log
	@sed -e 's|@LIBS@|$(subst $(space),$(comma) ,$(strip $(EQUIV_LIBS)))|' -e 's|@WALL@|$(EQUIV_WALL_S)|' \
		-e 's|@THREADS@|$(EQUIV_THREADS)|' $(4) > $(realpath build)/$(5)/job.yaml
	cd $(realpath build)/$(5) && $(EQUIV_EXE) --config job.yaml > equiv.log 2>&1; \
		status=$$?; grep -h 'Verdict' equiv.log; exit $$status
endef

equiv: equiv-slice equiv-top

equiv-slice: $(SLICE_NETLIST)
	$(call equiv_run,codec_slice,$(SLICE_NETLIST),$(SLICE_SYNTH_DIR)/stages,tools/eqcheck/codec_slice.yaml,equiv_codec_slice,)

equiv-top: $(TOP_NETLIST)
	$(call equiv_run,depth_codec,$(TOP_NETLIST),$(TOP_SYNTH_DIR)/stages,tools/eqcheck/depth_codec.yaml,equiv_depth_codec,)

# A placed slice has scan: scan_en held low and the chain outputs left out on both sides.
# The Makefile names the netlist (SLICE_PLACED_NETLIST) once the layout stages are known.
.PHONY: equiv-slice-placed
equiv-slice-placed:
	test -f "$(SLICE_PLACED_NETLIST)"
	$(call equiv_run,codec_slice,$(SLICE_PLACED_NETLIST),,tools/eqcheck/codec_slice_scan.yaml,equiv_codec_slice_placed,scan_out)
