# Metal revision 0x01: a copy of the sources with the RTL and testbench changes applied, and its benches

ECO_DIR ?= build/eco
ECO_SRC = $(ECO_DIR)/src
ECO_RTL_PATCH ?= eco/rtl.patch
ECO_TB_PATCH ?= eco/tb.patch
ECO_INPUTS := $(shell find rtl tb designs -type f)

# The runs of the base bench; its AXI4-Lite run takes the byte-strobe cases too, since sign-off's bench
# takes no more than 12 runs. The bad case also runs them alone.
ECO_BENCH_RUNS ?= $(BENCH_RUNS)
ECO_BAD_RUNS ?= $(BENCH_RUNS) test=strobes

.PHONY: eco-src eco-bench eco-bench-bad

eco-src: $(ECO_SRC)/designs/depth_codec.json

# The copy's design file lists the copy's sources, relative to the repository root
$(ECO_SRC)/designs/depth_codec.json: $(ECO_RTL_PATCH) $(ECO_TB_PATCH) $(ECO_INPUTS) | build
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb designs $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 --fuzz=0 --forward --batch -i $(abspath $(ECO_RTL_PATCH))
	patch -d $(ECO_SRC) -p1 --fuzz=0 --forward --batch -i $(abspath $(ECO_TB_PATCH))
	python3 -c 'import json, sys; path, root = sys.argv[1:]; design = json.load(open(path)); \
		inside = lambda names: [root + "/" + name if name.split("/")[0] in ("rtl", "tb") else name for name in names]; \
		[part.update(files=inside(part["files"]), inc=inside(part.get("inc", []))) for part in (design, design["bench"])]; \
		open(path, "w").write(json.dumps(design, indent=2) + "\n")' $@ $(ECO_SRC)

# Globbed when the recipe runs, so that they list what the patches left in the copy
ECO_RTL = BENCH_RTL="$$(echo $(ECO_SRC)/rtl/common/*.sv $(ECO_SRC)/rtl/slice/*.sv $(ECO_SRC)/rtl/top/*.sv)"
ECO_TB = BENCH_MODELS="$$(echo $(ECO_SRC)/tb/macros/*.sv $(ECO_SRC)/tb/cells/*.sv)" \
	BENCH_SOURCES="$(addprefix $(ECO_SRC)/,$(BENCH_SOURCES))"

# folders of their own at eight lanes, as for the base bench
ECO_LANES := $(if $(filter-out 4,$(BENCH_LANES)),_lanes$(BENCH_LANES))
ECO_BENCH_BUILD := $(ECO_DIR)/bench$(ECO_LANES)

eco-bench: $(ECO_SRC)/designs/depth_codec.json
	$(MAKE) --no-print-directory bench BENCH_BUILD=$(ECO_BENCH_BUILD) $(ECO_RTL) $(ECO_TB) BENCH_RUNS="$(ECO_BENCH_RUNS)"

# The new testbench on the base RTL must fail exactly where revision 0x01 differs: the ID in axil_reset and
# bist, and the ID, byte lanes and COMMAND in strobes and in axil_reset, which runs the strobe cases after
# its own. Every error must be one of those, and each run's count is pinned, since a run prints only its
# first 40 errors.
ECO_BAD := $(ECO_DIR)/bench_bad$(ECO_LANES)
ECO_BAD_COUNTS := test=axil_reset:48 test=bist:1 test=strobes:43
ECO_ID_ERRORS := -e 'axil: register 00 reads 0dc00100, expected 0dc00101$$' \
	-e 'axil: reads of DEPTH_BASE and ID with the first held [0-9]* cycles give [0-9a-f]* and 0dc00100$$'
ECO_STROBE_ERRORS := -e 'axil: [A-Z_]* reads [0-9a-f]* after [0-9a-f]* over [0-9a-f]* with wstrb [01]\{4\}, expected' \
	-e 'axil: COMMAND write of [0-9a-f]* with wstrb [01]\{4\} started a command$$'

eco-bench-bad: $(ECO_SRC)/designs/depth_codec.json
	rm -f $(ECO_BAD)/*.log
	$(MAKE) --no-print-directory bench-build BENCH_BUILD=$(ECO_BAD) $(ECO_TB)
	! $(MAKE) --no-print-directory bench BENCH_BUILD=$(ECO_BAD) $(ECO_TB) BENCH_RUNS="$(ECO_BAD_RUNS)" \
		| tee $(ECO_BAD)/runs.txt
	test "$$(sed -n 's/^FAIL .* //p' $(ECO_BAD)/runs.txt | xargs)" = "$(foreach run,$(ECO_BAD_COUNTS),$(firstword $(subst :, ,$(run))))"
	for entry in $(ECO_BAD_COUNTS); do \
		run=$${entry%:*}; log=$(ECO_BAD)/$$run.log; \
		grep -v '^- ' $$log | tail -n 1 | grep -qx "BENCH FAIL: $${entry##*:} errors" \
			|| { echo "$$run: not $${entry##*:} errors"; exit 1; }; \
		! grep '^ERROR' $$log | grep -v $(ECO_ID_ERRORS) $(ECO_STROBE_ERRORS) || { echo "$$run: unexpected errors"; exit 1; }; \
		grep -q $(ECO_ID_ERRORS) $$log || { echo "$$run: no ID error"; exit 1; }; \
	done
	grep -q 'axil: CONTROL reads .* with wstrb 0000' $(ECO_BAD)/test=strobes.log
	grep -q 'axil: DEPTH_BASE reads .* with wstrb 0001' $(ECO_BAD)/test=strobes.log
	grep -q 'axil: MODE_BASE reads .* with wstrb 1000' $(ECO_BAD)/test=strobes.log
	grep -q 'axil: COUNTER_SELECT reads .* with wstrb 0010' $(ECO_BAD)/test=strobes.log
	grep -q 'axil: COMMAND write of 02020201 with wstrb 0010 started a command' $(ECO_BAD)/test=strobes.log
	@echo 'eco-bench-bad: the base RTL fails on the ID and the byte strobes alone'

# The ECO on the routed base top, in a folder of its own: the spares and ties reconnected
# (eco/metal_eco.tcl), the changed nets routed with every other net held (flow/hold_route.tcl) and
# spliced into the edited design, then its database, netlist and GDS
ECO_BUILD ?= build/depth_codec_eco
ECO_THREADS ?= 8
eco_env = DESIGN=depth_codec BUILD_DIR=$(ECO_BUILD) NETLIST=$(TOP_NETLIST) SDC_FILE=$(TOP_SDC) \
	SLICE_BUILD=$(SLICE_BUILD) OPENROAD=$(OPENROAD)
ECO_LEFS = $(KIT_LEFS) $(SLICE_BUILD)/codec_slice.lef
# The change is routed below M7, which the ECO's frozen table keeps with M8, M9 and their vias.
ECO_TOP_LAYER := M6

$(ECO_BUILD)/eco_edit.def $(ECO_BUILD)/eco_nets.txt $(ECO_BUILD)/eco_spares.tsv &: eco/metal_eco.tcl \
  flow/load.tcl flow/depth_codec.tcl $(TOP_BUILD)/10_eco.odb
	mkdir -p $(ECO_BUILD)
	$(eco_env) BASE_ODB=$(TOP_BUILD)/10_eco.odb $(PNR) -exit eco/metal_eco.tcl > $(ECO_BUILD)/eco_edit.log 2>&1 \
		|| { tail -20 $(ECO_BUILD)/eco_edit.log; exit 1; }
	grep 'metal eco' $(ECO_BUILD)/eco_edit.log

$(ECO_BUILD)/eco_routed.def: flow/hold_route.tcl $(ECO_BUILD)/eco_edit.def $(ECO_BUILD)/eco_nets.txt
	LEFS="$(abspath $(ECO_LEFS))" DEF_IN=$(ECO_BUILD)/eco_edit.def NETS=$(ECO_BUILD)/eco_nets.txt DEF_OUT=$@ \
		THREADS=$(ECO_THREADS) MIN_LAYER=M2 MAX_LAYER=$(ECO_TOP_LAYER) $(PNR) -exit flow/hold_route.tcl > $(ECO_BUILD)/hold_route.log 2>&1 \
		|| { tail -20 $(ECO_BUILD)/hold_route.log; rm -f $@; exit 1; }
	grep 'hold route' $(ECO_BUILD)/hold_route.log

$(ECO_BUILD)/10_eco.def: flow/splice_nets.py $(ECO_BUILD)/eco_routed.def
	python3 flow/splice_nets.py $(ECO_BUILD)/eco_edit.def $(ECO_BUILD)/eco_routed.def $(ECO_BUILD)/eco_nets.txt $@ \
		> $(ECO_BUILD)/splice.txt || { cat $(ECO_BUILD)/splice.txt; rm -f $@; exit 1; }
	cat $(ECO_BUILD)/splice.txt

$(ECO_BUILD)/10_eco.odb $(ECO_BUILD)/final.v &: eco/eco_final.tcl $(ECO_BUILD)/10_eco.def
	$(eco_env) DEF=$(ECO_BUILD)/10_eco.def $(PNR) -exit eco/eco_final.tcl > $(ECO_BUILD)/eco_final.log 2>&1 \
		|| { tail -20 $(ECO_BUILD)/eco_final.log; exit 1; }

$(ECO_BUILD)/depth_codec.gds: $(ECO_BUILD)/10_eco.odb $(SLICE_BUILD)/codec_slice.gds flow/gds_no_dates.py
	$(call stream_gds,depth_codec,$(ECO_BUILD),$(KIT_LEFS) $(SLICE_BUILD)/codec_slice.lef,$(KIT_CELL_GDS) $(SLICE_BUILD)/codec_slice.gds)
	$(KLAYOUT) -zz -rd gds=$@ -r flow/gds_no_dates.py >> $(ECO_BUILD)/gds.log 2>&1 || { tail -20 $(ECO_BUILD)/gds.log; exit 1; }

# Held wires: every net that the ECO does not list is byte for byte the base's, and so is all but NETS
ECO_CHECKS := build/checks/eco
.PHONY: eco-layout eco-held eco-timing
eco-layout: $(ECO_BUILD)/depth_codec.gds $(ECO_BUILD)/final.v

eco-held: $(ECO_BUILD)/10_eco.def
	mkdir -p $(ECO_CHECKS)
	python3 flow/compare_def.py $(TOP_BUILD)/10_eco.def $(ECO_BUILD)/10_eco.def $(ECO_BUILD)/eco_nets.txt \
		| tee $(ECO_CHECKS)/held.txt

# Setup at SS and hold at FF of the changed registers, before and after, and the changed nets' wiring
# by layer
eco-timing: $(ECO_BUILD)/10_eco.odb
	mkdir -p $(ECO_CHECKS)
	for side in base:$(TOP_BUILD) eco:$(ECO_BUILD); do \
		$(eco_env) ODB=$${side#*:}/10_eco.odb MODE_SDC=constraints/depth_codec/func.sdc \
			OUT=$(ECO_CHECKS)/$${side%%:*}_timing.tsv $(PNR) -exit eco/eco_timing.tcl \
			> $(ECO_CHECKS)/$${side%%:*}_timing.log 2>&1 || { tail -20 $(ECO_CHECKS)/$${side%%:*}_timing.log; exit 1; }; \
		cat $(ECO_CHECKS)/$${side%%:*}_timing.tsv; \
	done
	python3 flow/eco_wires.py $(TOP_BUILD)/10_eco.def $(ECO_BUILD)/10_eco.def $(ECO_BUILD)/eco_nets.txt \
		| tee $(ECO_CHECKS)/wires.txt

# The own checks on the ECO's routed top with the slices: held wires, equivalence to the patched RTL, the
# changed registers' timing, flat timing in every mode with insertion and skew, scan shift and capture
# through every chain, BIST through the TAP, cell shares and the unit's drop at the ECO's sign-off, and
# the reset check on the patched RTL
ECO_LEVEL_REPORTS := build/signoff/codec_slice/report.json build/signoff/depth_codec_eco/report.json
.PHONY: eco-own-checks
eco-own-checks: $(ECO_BUILD)/10_eco.odb eco-src eco-held eco-held-bad equiv-eco equiv-eco-bad eco-timing
	$(MAKE) --no-print-directory TOP_BUILD=$(ECO_BUILD) CHECK_NETLISTS=$(ECO_CHECKS)/netlist \
		FLAT_DIR=$(ECO_CHECKS)/flat flat-timing scan-check-top bist-check-top
	$(MAKE) --no-print-directory reset-check TOP_FILES="$(ECO_SOURCES)" RESET_CHECK_DIR=$(ECO_CHECKS)/reset
	python3 scripts/check_cells.py --def $(ECO_BUILD)/10_eco.def --lef $(SLICE_BUILD)/codec_slice.lef
	python3 scripts/unit_ir.py $(ECO_LEVEL_REPORTS)

# The held-wire comparison on copies of the ECO's DEF with one held wire, one supply stripe or one cell
# moved: each must fail with the line that its copy names.
.PHONY: eco-held-bad
eco-held-bad: $(ECO_BUILD)/10_eco.def
	mkdir -p $(ECO_CHECKS)/held_bad
	for case in wire stripe cell; do \
		python3 tests/cases/eco/make_moved.py $$case $(ECO_BUILD)/10_eco.def $(ECO_BUILD)/eco_nets.txt \
			$(ECO_CHECKS)/held_bad/$$case.def > $(ECO_CHECKS)/held_bad/$$case.expected || exit 1; \
		! python3 flow/compare_def.py $(TOP_BUILD)/10_eco.def $(ECO_CHECKS)/held_bad/$$case.def $(ECO_BUILD)/eco_nets.txt \
			> $(ECO_CHECKS)/held_bad/$$case.out || exit 1; \
		grep -qxF "$$(cat $(ECO_CHECKS)/held_bad/$$case.expected)" $(ECO_CHECKS)/held_bad/$$case.out || exit 1; \
		echo "$$case: $$(cat $(ECO_CHECKS)/held_bad/$$case.expected)"; \
		rm -f $(ECO_CHECKS)/held_bad/$$case.def; \
	done
