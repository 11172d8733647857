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
# The slice's clock gates lead their registers in the tree by the layout's setting
SLICE_CLOCK_GATE_LEAD := $(shell sed -n 's/^set clock_gate_lead //p' flow/codec_slice.tcl)

# $(1) folder, $(2) sources, $(3) further words for the script
define slice_synth
	rm -rf $(1)
	mkdir -p $(1)
	printf '%s\n' $(2) > $(1)/files.f
	$(SYNTH_EXE) --run-record $(1)/run.json tools/synth.tcl top=codec_slice out=$(1) files=$(1)/files.f \
		sdc=constraints/codec_slice/func.sdc threads=$(SYNTH_THREADS) gate_lead=$(or $(SLICE_CLOCK_GATE_LEAD),0) $(3) \
		2> $(1)/synth.log
	grep -h 'FLOW-040\|PROOF-001' $(1)/synth.log
endef

# The rule names the folder, not SLICE_NETLIST, so that a layout of another netlist never synthesizes into it
$(SLICE_SYNTH_DIR)/codec_slice.v: tools/synth.tcl flow/codec_slice.tcl designs/codec_slice.json $(SLICE_FILES) \
  $(wildcard constraints/codec_slice/*.sdc) | build
	$(call slice_synth,$(@D),$(SLICE_FILES),)

# $(1) folder, $(2) sources
define top_synth
	rm -rf $(1)
	mkdir -p $(1)
	printf '%s\n' $(2) > $(1)/files.f
	$(SYNTH_EXE) --run-record $(1)/run.json tools/synth.tcl top=depth_codec out=$(1) files=$(1)/files.f \
		sdc=constraints/depth_codec/func.sdc threads=$(SYNTH_THREADS) blackbox=codec_slice \
		$(addprefix macro_lib=,$(SLICE_LIB_USED)) 2> $(1)/synth.log
	grep -h 'FLOW-040\|PROOF-001' $(1)/synth.log
endef

$(TOP_NETLIST): tools/synth.tcl designs/depth_codec.json $(TOP_FILES) $(wildcard constraints/depth_codec/*.sdc) $(SLICE_LIB_USED) | build
	$(call top_synth,$(@D),$(TOP_FILES))

# The patched RTL of the metal ECO through the same script, the reference of the ECO's equivalence
ECO_SYNTH_DIR := build/eco/synth_depth_codec
$(ECO_SYNTH_DIR)/depth_codec.v: tools/synth.tcl build/eco/src/designs/depth_codec.json \
  $(wildcard constraints/depth_codec/*.sdc) $(SLICE_LIB_USED)
	$(call top_synth,$(@D),$(ECO_SOURCES))

# Equivalence against the RTL. eqcheck takes no path through a link, so it runs in the real build folder,
# with its inputs one folder below.
EQUIV_LIBS := $(KIT_CELL_LIBS) $(KIT_SRAM_LIBS)
comma := ,
space := $(subst ,, )

# $(1) level, $(2) netlist, $(3) stages, $(4) job template, $(5) folder name, $(6) ports the netlist lacks,
# $(7) sources of the reference when not the level's own. The folder is emptied first, so its name is
# stripped and must not be empty: a call continued over lines puts a space before it.
define equiv_run
	test -n "$(strip $(5))" -a -d "$(realpath build)"
	rm -rf $(realpath build)/$(strip $(5))
	mkdir -p $(realpath build)/$(strip $(5))/in
	cp $(2) $(realpath build)/$(strip $(5))/in/netlist.v
	$(if $(3),cp -r $(3) $(realpath build)/$(strip $(5))/in/stages)
	$(if $(6),python3 tools/eqcheck/remove_ports.py $(realpath build)/$(strip $(5))/in/netlist.v $(6))
	@$(SYNTH_EXE) ref --top $(1) $(addprefix --lib ,$(EQUIV_LIBS)) $(if $(filter depth_codec,$(1)),--blackbox codec_slice) \
		$(addprefix --remove-port ,$(6)) --findings $(realpath build)/$(strip $(5))/in/reference.findings \
		-o $(realpath build)/$(strip $(5))/in/reference.v $(or $(7),$(call design_files,designs/$(1).json)) \
		2> $(realpath build)/$(strip $(5))/reference.log
	@sed -e 's|@LIBS@|$(subst $(space),$(comma) ,$(strip $(EQUIV_LIBS)))|' -e 's|@WALL@|$(EQUIV_WALL_S)|' \
		-e 's|@THREADS@|$(EQUIV_THREADS)|' $(4) > $(realpath build)/$(strip $(5))/job.yaml
	cd $(realpath build)/$(strip $(5)) && $(EQUIV_EXE) --config job.yaml > equiv.log 2>&1; \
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

# Trial synthesis of the slice at a lane count: the release script and settings, with the lane define alone.
# A second run keeps the modules as groups of the same cells, for the encoder's and the packer's shares.
LANES ?= 8
TRIAL_DIR = build/trial_lanes$(LANES)
TRIAL_NETLIST = $(TRIAL_DIR)/synth/codec_slice.v
SLICE_SYNTH_INPUTS := tools/synth.tcl flow/codec_slice.tcl designs/codec_slice.json $(SLICE_FILES) $(wildcard constraints/codec_slice/*.sdc)

.PHONY: trial-synth
trial-synth: $(TRIAL_NETLIST) $(TRIAL_DIR)/modules/codec_slice.v

build/trial_lanes%/synth/codec_slice.v: $(SLICE_SYNTH_INPUTS) | build
	$(call slice_synth,$(@D),$(SLICE_FILES),define=DEPTH_CODEC_ENCODER_LANES=$*)

build/trial_lanes%/modules/codec_slice.v: $(SLICE_SYNTH_INPUTS) | build
	$(call slice_synth,$(@D),$(SLICE_FILES),define=DEPTH_CODEC_ENCODER_LANES=$* hierarchy=across)

# the trial netlist against the RTL at the same lane count
TRIAL_SOURCES = -D DEPTH_CODEC_ENCODER_LANES=$(LANES) $(SLICE_FILES)
SLICE_JOB := tools/eqcheck/codec_slice.yaml
.PHONY: equiv-trial
equiv-trial: $(TRIAL_NETLIST)
	$(call equiv_run,codec_slice,$(TRIAL_NETLIST),$(TRIAL_DIR)/synth/stages,$(SLICE_JOB),equiv_trial_lanes$(LANES),,$(TRIAL_SOURCES))

# Equivalence of the slice RTL at eight lanes to the RTL frozen for the release. The frozen sources are
# taken from git into a folder of their own; the bad case changes one operator in a copy of them.
FROZEN_RTL_COMMIT := 246ae50
FROZEN_RTL_DIR := build/equiv_frozen_rtl
FROZEN_BAD_DIR := build/equiv_frozen_rtl_bad
FROZEN_SYNTH_DIR := build/synth_codec_slice_frozen
LANES8_DIR := build/trial_lanes8/synth
FROZEN_JOB ?= equiv_codec_slice_frozen
FROZEN_SOURCES ?= $(FROZEN_RTL_DIR)/sources.f

$(FROZEN_RTL_DIR)/sources.f: | build
	rm -rf $(@D)
	mkdir -p $(@D)
	git show $(FROZEN_RTL_COMMIT):designs/codec_slice.json > $(@D)/codec_slice.json
	for file in $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
			$(@D)/codec_slice.json); do \
		mkdir -p $(@D)/$$(dirname $$file); \
		git show $(FROZEN_RTL_COMMIT):$$file > $(@D)/$$file || exit 1; \
		echo $(@D)/$$file; \
	done > $@.part
	mv $@.part $@

# the bad copy: the fit check's code takes the bias off instead of adding it
$(FROZEN_BAD_DIR)/sources.f: $(FROZEN_RTL_DIR)/sources.f
	rm -rf $(@D)
	cp -r $(FROZEN_RTL_DIR) $(@D)
	sed -i 's/carry_word\[1:0\] + BIAS;/carry_word[1:0] - BIAS;/' $(@D)/rtl/slice/enc_fit.sv
	! cmp -s $(FROZEN_RTL_DIR)/rtl/slice/enc_fit.sv $(@D)/rtl/slice/enc_fit.sv
	sed 's|^$(FROZEN_RTL_DIR)/|$(@D)/|' $< > $@

.PHONY: equiv-slice-frozen equiv-slice-frozen-bad synth-slice-frozen compare-slice-frozen
equiv-slice-frozen: $(LANES8_DIR)/codec_slice.v $(FROZEN_SOURCES)
	$(call equiv_run,codec_slice,$(LANES8_DIR)/codec_slice.v,$(LANES8_DIR)/stages,$(SLICE_JOB),$(FROZEN_JOB),,$(shell cat $(FROZEN_SOURCES)))

# passes only on eqcheck's answer that the two differ (exit 1); no answer or a crash is no pass
equiv-slice-frozen-bad: $(LANES8_DIR)/codec_slice.v $(FROZEN_BAD_DIR)/sources.f
	! $(MAKE) --no-print-directory equiv-slice-frozen FROZEN_JOB=$(FROZEN_JOB)_bad FROZEN_SOURCES=$(FROZEN_BAD_DIR)/sources.f
	grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $(realpath build)/$(FROZEN_JOB)_bad/equiv.log

# The frozen RTL through the same script, for a byte comparison with the eight-lane netlist
synth-slice-frozen: $(FROZEN_SYNTH_DIR)/codec_slice.v
$(FROZEN_SYNTH_DIR)/codec_slice.v: tools/synth.tcl $(FROZEN_RTL_DIR)/sources.f $(wildcard constraints/codec_slice/*.sdc)
	$(call slice_synth,$(@D),$(shell cat $(FROZEN_RTL_DIR)/sources.f),)

compare-slice-frozen: $(FROZEN_SYNTH_DIR)/codec_slice.v $(LANES8_DIR)/codec_slice.v $(SLICE_SYNTH_DIR)/codec_slice.v
	for netlist in $(LANES8_DIR)/codec_slice.v $(SLICE_SYNTH_DIR)/codec_slice.v; do \
		if cmp -s $< $$netlist; then echo "$$netlist: equal byte for byte to $<"; \
		else echo "$$netlist: differs from $< in $$(diff $< $$netlist | grep -c '^[<>]') lines"; fi; \
	done

# Figures of both trials side by side. The bad case is the eight-lane trial without its slack estimate.
TRIAL_BAD_DIR := build/trial_bad
.PHONY: trial-figures trial-figures-bad
trial-figures: $(foreach lanes,8 4,build/trial_lanes$(lanes)/synth/codec_slice.v build/trial_lanes$(lanes)/modules/codec_slice.v)
	python3 tools/trial_figures.py build/trial_lanes8 build/trial_lanes4

trial-figures-bad: build/trial_lanes8/synth/codec_slice.v build/trial_lanes8/modules/codec_slice.v
	rm -rf $(TRIAL_BAD_DIR)
	mkdir -p $(TRIAL_BAD_DIR)
	cp -r build/trial_lanes8/synth build/trial_lanes8/modules $(TRIAL_BAD_DIR)/
	sed -i '/FLOW-040/d' $(TRIAL_BAD_DIR)/synth/synth.log
	! python3 tools/trial_figures.py build/trial_lanes8 $(TRIAL_BAD_DIR) > $(TRIAL_BAD_DIR)/figures.log 2>&1
	cat $(TRIAL_BAD_DIR)/figures.log
	grep -q '^FAIL $(TRIAL_BAD_DIR): no FLOW-040' $(TRIAL_BAD_DIR)/figures.log

# The tile packer's mutant with row_load inverted in the load of step_x_a, proved equivalent to the RTL at
# the encoder with four lanes. Each direction puts one design's reference against the other's generic gates
# (tools/gate_dump.tcl) and proves every run of the gates from reset among the reference's runs, by the
# relation in late_step.lec. The bad case loads the sum of the two depths instead of their difference.
MUTANT_DIR := build/mutant_equiv
MUTANT_ROOT = $(realpath build)/mutant_equiv
MUTANT_LANES := 4
MUTANT_JOB := tools/eqcheck/tile_encoder.yaml
MUTANT_HINTS := tools/eqcheck/late_step.lec
MUTANT_GATE_LIBS := $(foreach group,SEQ_RVT_SS_nldm_220123.lib INVBUF_RVT_SS_nldm_220122.lib.gz \
	SIMPLE_RVT_SS_nldm_211120.lib.gz,$(KIT_LIBS)/asap7sc7p5t_$(group))
ENCODER_FILES := rtl/slice/enc_fit.sv rtl/slice/enc_head.sv rtl/slice/enc_one_plane.sv rtl/slice/enc_planes.sv \
	rtl/slice/tile_encoder.sv
MUTANT_INPUTS := $(ENCODER_FILES) rtl/slice/tile_packer.sv $(MUTANT_JOB) $(MUTANT_HINTS) tools/gate_dump.tcl

# eqcheck's search starts more workers than its threads key asks for, so the jobs are held to as many CPUs
EQUIV_CPUS ?= 0-$(shell expr $(EQUIV_THREADS) - 1)

$(MUTANT_DIR)/rtl/%/tile_packer.sv: rtl/slice/tile_packer.sv scripts/mutate_packer.py | build
	mkdir -p $(@D)
	python3 scripts/mutate_packer.py $* $< $@

# $(1) job folder, $(2) golden's packer, $(3) candidate's packer, $(4) letters of the original and the mutant,
# $(5) step words of the golden and the candidate, $(6) the exit code that passes
define mutant_job
	test -n "$(strip $(1))" -a -d "$(realpath build)"
	rm -rf $(MUTANT_ROOT)/$(strip $(1))
	mkdir -p $(MUTANT_ROOT)/$(strip $(1))/in/hints
	$(SYNTH_EXE) ref --top tile_encoder -G LANES=$(MUTANT_LANES) --findings $(MUTANT_ROOT)/$(strip $(1))/in/reference.findings \
		-o $(MUTANT_ROOT)/$(strip $(1))/in/reference.v $(ENCODER_FILES) $(2) 2> $(MUTANT_ROOT)/$(strip $(1))/reference.log
	printf '%s\n' $(ENCODER_FILES) $(3) > $(MUTANT_ROOT)/$(strip $(1))/gates.f
	$(SYNTH_EXE) tools/gate_dump.tcl top=tile_encoder param=LANES=$(MUTANT_LANES) files=$(MUTANT_ROOT)/$(strip $(1))/gates.f \
		out=$(MUTANT_ROOT)/$(strip $(1))/in/candidate.gates.v $(addprefix lib=,$(MUTANT_GATE_LIBS)) 2> $(MUTANT_ROOT)/$(strip $(1))/gates.log
	sed -e 's/@ORIGINAL@/$(word 1,$(4))/' -e 's/@MUTANT@/$(word 2,$(4))/' -e 's/@GOLDEN_STEP@/$(word 1,$(5))/' \
		-e 's/@CANDIDATE_STEP@/$(word 2,$(5))/' $(MUTANT_HINTS) > $(MUTANT_ROOT)/$(strip $(1))/in/hints/hints.lec
	sed -e 's|@WALL@|$(EQUIV_WALL_S)|' -e 's|@THREADS@|$(EQUIV_THREADS)|' $(MUTANT_JOB) > $(MUTANT_ROOT)/$(strip $(1))/job.yaml
	cd $(MUTANT_ROOT)/$(strip $(1)) && taskset -c $(EQUIV_CPUS) $(EQUIV_EXE) --config job.yaml > equiv.log 2>&1; \
		status=$$?; grep -h 'Verdict' equiv.log; test $$status -eq $(6)
endef

.PHONY: mutant-equiv mutant-equiv-bad
mutant-equiv: $(MUTANT_DIR)/rtl/late_step/tile_packer.sv $(MUTANT_INPUTS)
	$(call mutant_job,late_step_forward,rtl/slice/tile_packer.sv,$<,A B,original_step mutant_step,0)
	$(call mutant_job,late_step_back,$<,rtl/slice/tile_packer.sv,B A,mutant_step original_step,0)

# passes only on eqcheck's answer that the two differ (exit 1), with the waves of the difference
mutant-equiv-bad: $(MUTANT_DIR)/rtl/step_sum/tile_packer.sv $(MUTANT_INPUTS)
	$(call mutant_job,step_sum_forward,rtl/slice/tile_packer.sv,$<,A B,original_step mutant_step,1)
	grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $(MUTANT_ROOT)/step_sum_forward/equiv.log
	test -s $(MUTANT_ROOT)/step_sum_forward/trace.vcd

# The metal ECO's top against the patched RTL, with scan held off and the scan outputs left out
ECO_EQUIV_NETLIST ?= build/depth_codec_eco/final.v
EQUIV_ECO_JOB ?= equiv_depth_codec_eco
ECO_SOURCES = $(call design_files,build/eco/src/designs/depth_codec.json)
.PHONY: equiv-eco
equiv-eco: eco-src
	test -f $(ECO_EQUIV_NETLIST)
	$(call equiv_run,depth_codec,$(ECO_EQUIV_NETLIST),,tools/eqcheck/depth_codec_scan.yaml,$(EQUIV_ECO_JOB),scan_out,$(ECO_SOURCES))

# The base's routed top against the patched RTL: passes only on the answer that the two differ (exit 1)
.PHONY: equiv-eco-bad
equiv-eco-bad: eco-src
	test -f $(TOP_BUILD)/10_eco.odb
	$(call export_netlist,depth_codec,$(TOP_BUILD))
	! $(MAKE) --no-print-directory equiv-eco ECO_EQUIV_NETLIST=$(CHECK_NETLISTS)/depth_codec.v EQUIV_ECO_JOB=equiv_depth_codec_eco_bad
	grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $(realpath build)/equiv_depth_codec_eco_bad/equiv.log
