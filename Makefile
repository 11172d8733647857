# Depth codec: synthesis, layout, benches and sign-off. `make ci` is the test that CI runs.

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := help

LEVELS := codec_slice depth_codec

# Constraints that the layout flow reads: every mode's paths at the functional period, scan ports free
SLICE_SDC := constraints/codec_slice/flow.sdc
TOP_SDC := constraints/depth_codec/flow.sdc

include tools/tools.mk
include tools/reset_check.mk
include tools/flat_timing.mk
-include flow/layout.mk
-include tb/bench.mk

.PHONY: help model ci lock function early layout-check \
	$(addprefix function-,$(LEVELS)) $(addprefix early-,$(LEVELS))

help:
	@echo "make synth | equiv | function | early | ci"

# build/ may be a link to a cache folder that does not exist yet
build:
	mkdir -p $$(readlink -m build)

# Reference model, its cases and the protocol models
model:
	$(MAKE) -C model

model-%:
	$(MAKE) -C model $*

# Sign-off runs. The verdict is the last line; --only and --early runs end in SIGNOFF PARTIAL at best,
# and exit non-zero on a failed check.
SIGNOFF_JOBS ?= 4
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
# The two levels' runs go side by side; the top's mutants take the longer
FUNCTION_JOBS_codec_slice ?= 5
FUNCTION_JOBS_depth_codec ?= 10

# $(1) configuration, $(2) options, $(3) out folder, $(4) cores
define signoff_run
	mkdir -p $(dir $(3))
	signoff run $(1) $(2) -j $(or $(4),$(SIGNOFF_JOBS)) --out $(3) > $(3).log 2>&1; status=$$?; \
		grep -v '^ *$$' $(3).log | tail -n 12; \
		tail -n 1 $(3).log | grep -q '^SIGNOFF \(PASS\|PARTIAL\|OPEN\)' && exit $$status; exit 1
endef

lock:
	signoff lock

function: $(addprefix function-,$(LEVELS))

$(addprefix function-,$(LEVELS)): function-%: | build
	$(call signoff_run,signoff/$*.toml,--only $(FUNCTION_CHECKS),build/signoff/$*.function,$(FUNCTION_JOBS_$*))

# The slice's RTL with eight encoder lanes, a build option kept under test: its design and bench in CI,
# with coverage and mutants when LANES8_CHECKS asks for them. The layout is the four-lane slice's.
LANES8_CHECKS ?= design,bench
.PHONY: function-lanes8
function-lanes8: | build
	$(call signoff_run,signoff/codec_slice_lanes8.toml,--only $(LANES8_CHECKS),build/signoff/codec_slice_lanes8.function,4)

# The slice as far as CI takes it: placed, with its chains stitched, as DEF and netlist
SLICE_CI_STAGE ?= 5_scan_stitch
SLICE_PLACED_DEF := $(SLICE_BUILD)/$(SLICE_CI_STAGE).def
SLICE_PLACED_NETLIST := $(SLICE_BUILD)/$(SLICE_CI_STAGE).v

$(SLICE_BUILD)/%.def $(SLICE_BUILD)/%.v &: $(SLICE_BUILD)/%.odb tools/export_stage.tcl
	ODB=$< DEF=$(SLICE_BUILD)/$*.def NETLIST=$(SLICE_BUILD)/$*.v $(PNR) -exit tools/export_stage.tcl \
		> $(SLICE_BUILD)/$*.export.log 2>&1 || { tail -20 $(SLICE_BUILD)/$*.export.log; exit 1; }

equiv-slice-placed: $(SLICE_PLACED_NETLIST)

# Early runs: the slice on its placed layout, the top on its synthesized netlist
SLICE_EARLY ?= $(SLICE_PLACED_DEF)
TOP_EARLY ?= $(TOP_NETLIST)

early: $(addprefix early-,$(LEVELS))

early-codec_slice: $(SLICE_EARLY)
	$(call signoff_run,signoff/codec_slice.toml,--early $(SLICE_EARLY),build/signoff/codec_slice.early)

# The top takes the slice's views once its layout has written them, else the slice is a box
SLICE_VIEWS := $(foreach corner,slow typical fast,build/codec_slice/codec_slice_$(corner).lib) build/codec_slice/codec_slice.lef
TOP_SLICE ?= $(if $(filter $(words $(SLICE_VIEWS)),$(words $(wildcard $(SLICE_VIEWS)))),views,box)

early-depth_codec: $(TOP_EARLY)
	$(call signoff_run,signoff/depth_codec.toml,--early $(TOP_EARLY) -D slice=$(TOP_SLICE),build/signoff/depth_codec.early)

# The layout's own checks of floorplan and scan, on the slice after detailed placement
LAYOUT_CHECKS ?= scripts/check_floorplan.py

layout-check: $(SLICE_BUILD)/6_detail_place.odb
	test -n "$(LAYOUT_CHECKS)"
	for script in $(LAYOUT_CHECKS); do python3 $$script || exit 1; done

# CI: lock, function at both lane counts, the unit testbenches, the slice placed and proved against its RTL,
# early sign-off of both levels, layout checks
# The reference model's own tests
.PHONY: model-test
model-test:
	python3 -m pytest -q model/tests

CI_STEPS := lock model-test function function-lanes8 unit-encoder unit-slice equiv-slice-placed early \
	layout-check reset-check

ci:
	@passed=0; failed=0; failures=""; \
	for step in $(CI_STEPS); do \
		echo "== $$step"; \
		if $(MAKE) -j 2 --no-print-directory --keep-going $$step; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); failures="$$failures $$step"; fi; \
	done; \
	[ -z "$$failures" ] || echo "failed:$$failures"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Whole sign-off of both levels from their routed layouts, then the project's own checks. The slice runs
# first, since the top's check of levels reads the slice's verdict.
.PHONY: signoff own-checks handoff
SIGNOFF_FULL_JOBS ?= 4

# The top's synthesis reads the slice's timing view, so the top is built by a second make once the
# slice's views exist.
signoff:
	$(MAKE) --no-print-directory slice-gds slice-abstract
	$(MAKE) --no-print-directory top-gds signoff/depth_codec_bumps.toml
	mkdir -p build/signoff
	-signoff run signoff/codec_slice.toml -j $(SIGNOFF_FULL_JOBS) --out build/signoff/codec_slice > build/signoff/codec_slice.log 2>&1; \
		tail -n 1 build/signoff/codec_slice.log
	-signoff run signoff/depth_codec.toml -j $(SIGNOFF_FULL_JOBS) --out build/signoff/depth_codec > build/signoff/depth_codec.log 2>&1; \
		tail -n 1 build/signoff/depth_codec.log
	$(MAKE) --no-print-directory own-checks
	tail -n 1 build/signoff/codec_slice.log | grep -q '^SIGNOFF PASS'
	tail -n 1 build/signoff/depth_codec.log | grep -q '^SIGNOFF PASS'

# The project's own checks of what sign-off does not judge
own-checks: reset-check scan-check-top bist-check-top flat-timing unit-ir spare-tables spare-check-bad
	python3 scripts/check_cells.py
	python3 scripts/check_floorplan.py
	python3 scripts/check_floorplan.py --def $(SLICE_BUILD)/10_eco.def --settings flow/codec_slice.tcl \
		--spares $(SLICE_BUILD)/10_eco.spares.tsv
	python3 scripts/check_floorplan.py --def $(TOP_BUILD)/10_eco.def --settings flow/depth_codec.tcl \
		--lef $(SLICE_BUILD)/codec_slice.lef --spares $(TOP_BUILD)/10_eco.spares.tsv

# Spare cells. A DEF holds no dont_touch flags, so the floorplan check reads them from a table of the
# spare cells, unread port buffers and revision ties that the database gives. The routed levels' tables
# are written when missing or older than the database, without making the layout.
# $(1) slice or top, $(2) build folder, $(3) stage
define spare_table
	test -f $(2)/$(3).odb
	if [ ! -f $(2)/$(3).spares.tsv ] || [ $(2)/$(3).odb -nt $(2)/$(3).spares.tsv ] \
			|| [ flow/spare_report.tcl -nt $(2)/$(3).spares.tsv ]; then \
		$($(1)_env) ODB=$(2)/$(3).odb OUT=$(2)/$(3).spares.tsv $(PNR) -exit flow/spare_report.tcl \
			> $(2)/$(3).spares.log 2>&1 || { tail -20 $(2)/$(3).spares.log; rm -f $(2)/$(3).spares.tsv; exit 1; }; \
	fi
endef

.PHONY: spare-tables spare-check-bad spare-cells-bad spare-scan-bad
spare-tables:
	$(call spare_table,slice,$(SLICE_BUILD),6_detail_place)
	$(call spare_table,slice,$(SLICE_BUILD),10_eco)
	$(call spare_table,top,$(TOP_BUILD),10_eco)

# the placed stage that the floorplan check reads in CI and after placement
$(SLICE_BUILD)/6_detail_place.spares.tsv: $(SLICE_BUILD)/6_detail_place.odb flow/spare_report.tcl
	$(call spare_table,slice,$(SLICE_BUILD),6_detail_place)
$(TOP_BUILD)/6_detail_place.spares.tsv: $(TOP_BUILD)/6_detail_place.odb flow/spare_report.tcl
	$(call spare_table,top,$(TOP_BUILD),6_detail_place)
layout-check slice-check: $(SLICE_BUILD)/6_detail_place.spares.tsv
top-check: $(TOP_BUILD)/6_detail_place.spares.tsv

# Failing cases: copies of each routed level's DEF and table with one fault each (tests/cases/spares),
# a spare block for the cell check and a spare flop on a chain for the scan check. Each must fail with
# its own message and no other rule.
SPARE_BAD := build/checks/spares/bad
SPARE_SLICE_CASES := retied missing_gate unkept far_register unread_port stale_table
SPARE_TOP_CASES := edge_flop revision

# $(1) case, $(2) level, $(3) build folder, $(4) further options
define spare_bad_case
	python3 tests/cases/spares/make_bad.py $(1) $(3)/10_eco.def $(3)/10_eco.spares.tsv $(SPARE_BAD)/$(1) \
		--settings flow/$(2).tcl $(4)
	! python3 scripts/check_floorplan.py --def $(SPARE_BAD)/$(1)/10_eco.def --settings flow/$(2).tcl $(4) \
		> $(SPARE_BAD)/$(1)/check.log
	grep -m 4 '^FAIL' $(SPARE_BAD)/$(1)/check.log
	grep -qxFf $(SPARE_BAD)/$(1)/expected $(SPARE_BAD)/$(1)/check.log
	diff <(sed -n 's/^FAIL \([a-z_]*\):.*/\1/p' $(SPARE_BAD)/$(1)/check.log | sort -u) $(SPARE_BAD)/$(1)/rules
	rm -f $(SPARE_BAD)/$(1)/10_eco.def
endef

spare-bad-slice-%: spare-tables
	$(call spare_bad_case,$*,codec_slice,$(SLICE_BUILD),)
spare-bad-top-%: spare-tables
	$(call spare_bad_case,$*,depth_codec,$(TOP_BUILD),--lef $(SLICE_BUILD)/codec_slice.lef)

spare-cells-bad:
	mkdir -p $(SPARE_BAD)
	! python3 scripts/check_cells.py --def tests/cases/cells/spare_heavy.def > $(SPARE_BAD)/cells.log
	grep 'spare cells' $(SPARE_BAD)/cells.log
	grep -q 'spare cells 13 in 1 groups, .* 4.44% (limits 0.5% to 2.5%): FAIL' $(SPARE_BAD)/cells.log

spare-scan-bad: check-netlist
	mkdir -p $(SPARE_BAD)/scan
	python3 tests/cases/spares/make_scan_spare.py $(SLICE_ROUTED_NETLIST) $(SPARE_BAD)/scan/spare_on_chain.v
	! python3 scripts/scan_shift.py --netlist $(SPARE_BAD)/scan/spare_on_chain.v --wiring-only \
		--out $(SPARE_BAD)/scan/run > $(SPARE_BAD)/scan/check.log 2>&1
	grep '^FAIL' $(SPARE_BAD)/scan/check.log
	grep -q '^FAIL slice: spare spare_[0-9]*_flop is on chain 2$$' $(SPARE_BAD)/scan/check.log

spare-check-bad: $(addprefix spare-bad-slice-,$(SPARE_SLICE_CASES)) $(addprefix spare-bad-top-,$(SPARE_TOP_CASES)) \
	spare-cells-bad spare-scan-bad

# Static drop of the unit: both levels' worst drop per rail, added and scaled to 1.25 times the workload power
LEVEL_REPORTS := build/signoff/codec_slice/report.json build/signoff/depth_codec/report.json
.PHONY: unit-ir unit-ir-bad
unit-ir:
	python3 scripts/unit_ir.py $(LEVEL_REPORTS)

unit-ir-bad:
	! python3 scripts/unit_ir.py tests/cases/unit_ir/no_vss.json build/signoff/depth_codec/report.json \
		> build/checks/unit-ir-bad.log
	cat build/checks/unit-ir-bad.log
	grep -q 'UNIT IR FAIL: .*no drop figure for VSS' build/checks/unit-ir-bad.log

# Hand-off views of both levels: GDS, LEF, Liberty, netlist, SPEF of each corner, the SDC of every mode
# and a manifest of sizes and SHA-256 sums
HANDOFF := build/handoff
MODES := func shift capture bist
HANDOFF_SDCS := $(foreach level,codec_slice depth_codec,$(foreach mode,$(MODES),$(HANDOFF)/sdc/$(level)_$(mode).sdc))

$(TOP_BUILD)/depth_codec.lef: flow/abstract.tcl $(TOP_BUILD)/10_eco.odb
	$(top_env) STAGE=10_eco $(PNR) -exit $< > $(TOP_BUILD)/abstract.log 2>&1 \
		|| { tail -30 $(TOP_BUILD)/abstract.log; exit 1; }

$(HANDOFF)/sdc/codec_slice_%.sdc: constraints/codec_slice/%.sdc flow/handoff_sdc.tcl $(SLICE_BUILD)/10_eco.odb
	mkdir -p $(dir $@)
	$(slice_env) MODE_SDC=$< OUT=$@ $(PNR) -exit flow/handoff_sdc.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
$(HANDOFF)/sdc/depth_codec_%.sdc: constraints/depth_codec/%.sdc flow/handoff_sdc.tcl $(TOP_BUILD)/10_eco.odb
	mkdir -p $(dir $@)
	$(top_env) MODE_SDC=$< OUT=$@ $(PNR) -exit flow/handoff_sdc.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

handoff: slice-gds top-gds slice-abstract flat-extract $(TOP_BUILD)/depth_codec.lef $(HANDOFF_SDCS)
	rm -rf $(HANDOFF)/codec_slice $(HANDOFF)/depth_codec
	mkdir -p $(HANDOFF)/codec_slice $(HANDOFF)/depth_codec
	cp $(SLICE_BUILD)/codec_slice.gds $(SLICE_BUILD)/codec_slice.lef $(SLICE_BUILD)/codec_slice_*.lib $(HANDOFF)/codec_slice/
	cp $(TOP_BUILD)/depth_codec.gds $(TOP_BUILD)/depth_codec.lef $(HANDOFF)/depth_codec/
	for level in codec_slice depth_codec; do \
		cp $(FLAT_DIR)/$$level/netlist.v $(HANDOFF)/$$level/$$level.v; \
		for corner in slow typical fast; do cp $(FLAT_DIR)/$$level/$$corner.spef $(HANDOFF)/$$level/$${level}_$$corner.spef; done; \
		for mode in $(MODES); do cp $(HANDOFF)/sdc/$${level}_$$mode.sdc $(HANDOFF)/$$level/; done; \
	done
	cd $(HANDOFF) && for file in $$(find codec_slice depth_codec -type f | sort); do \
		printf '%12d  %s  %s\n' $$(stat -c %s $$file) $$(sha256sum $$file | cut -d' ' -f1) $$file; \
	done > MANIFEST
	cat $(HANDOFF)/MANIFEST

# The slice's abstract and timing views, committed for integration and checked by each whole sign-off run
.PHONY: views
views: slice-abstract
	mkdir -p views/codec_slice
	cp $(SLICE_BUILD)/codec_slice.lef $(SLICE_BUILD)/codec_slice_slow.lib $(SLICE_BUILD)/codec_slice_typical.lib \
		$(SLICE_BUILD)/codec_slice_fast.lib views/codec_slice/

# Worst setup paths in func at SS and worst hold paths in shift at FF of each level, for the run records
PATHS := build/checks/paths
PATH_REPORTS := $(foreach level,codec_slice depth_codec,$(PATHS)/$(level)_func_slow.rpt $(PATHS)/$(level)_shift_fast.rpt)
path_env = MODE_SDC=constraints/$(1)/$(2).sdc VIEW_CORNER=$(3) PATH_DELAY=$(4) OUT=$(5)
$(PATHS)/codec_slice_%.rpt: flow/path_report.tcl $(SLICE_BUILD)/10_eco.odb
	mkdir -p $(PATHS)
	$(slice_env) $(call path_env,codec_slice,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(if $(findstring slow,$*),max,min),$@) \
		$(PNR) -exit $< > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
$(PATHS)/depth_codec_%.rpt: flow/path_report.tcl $(TOP_BUILD)/10_eco.odb
	mkdir -p $(PATHS)
	$(top_env) $(call path_env,depth_codec,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(if $(findstring slow,$*),max,min),$@) \
		$(PNR) -exit $< > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

.PHONY: path-reports
path-reports: $(PATH_REPORTS)
	for report in $(PATH_REPORTS) $(FLAT_DIR)/func_slow_setup.rpt $(FLAT_DIR)/shift_fast_hold.rpt; do \
		python3 scripts/path_summary.py $$report || exit 1; done

# Tables of the test and integration notes, generated from the routed layouts and the scan checks
DOC_TOP_RUN ?= r43 (signed off in so26)
DOC_SLICE_RUN ?= r40 (signed off in so24)
.PHONY: doc-tables
doc-tables:
	python3 scripts/pin_map.py --run "$(DOC_TOP_RUN)" -o doc/generated/pin_map.rst $(TOP_BUILD)/10_eco.def
	python3 scripts/pin_map.py --slice --run "$(DOC_SLICE_RUN)" -o doc/generated/slice_pins.rst \
		views/codec_slice/codec_slice.lef
	python3 scripts/chain_report.py --top $(TOP_BUILD)/10_eco.def --slice $(SLICE_BUILD)/10_eco.def \
		--out doc/generated/scan_chains.rst --against build/checks/scan-check.log --against build/checks/scan-check-top.log

# Placed trial of the slice at a lane count (LANES, from tools/tools.mk): its own stages to detailed
# placement on the trial netlist, the stage's reports, the floorplan check and a picture
.PHONY: trial-place
trial-place: $(TRIAL_NETLIST)
	$(MAKE) --no-print-directory SLICE_BUILD=$(TRIAL_DIR)/codec_slice SLICE_NETLIST=$(TRIAL_NETLIST) \
		SLICE_PICTURE=doc/images/codec_slice_lanes$(LANES)_placed.png \
		$(TRIAL_DIR)/codec_slice/reports/6_detail_place.summary $(TRIAL_DIR)/codec_slice/reports/6_detail_place.paths.txt \
		slice-check slice-picture

# Power bumps of the top, as feed points for the sign-off's drop analysis
signoff/depth_codec_bumps.toml: $(TOP_BUILD)/10_eco.def scripts/bump_sources.py
	python3 scripts/bump_sources.py $< > $@

# The flow's timing of each routed level against the level's last sign-off run, endpoint by endpoint: setup in
# func at the slow corner and hold in shift at the fast one. At the top the flow's own constraints, which time
# the outputs against virtual clocks, are compared with func at both corners too. The bad case cuts a sign-off
# table short.
COMPARE_DIR := build/checks/compare
COMPARE_RUNS := codec_slice:func:slow:SS:setup codec_slice:shift:fast:FF:hold \
	depth_codec:func:slow:SS:setup depth_codec:shift:fast:FF:hold \
	depth_codec:func:slow:SS:setup:flow depth_codec:func:fast:FF:hold:flow
.PHONY: compare-timing compare-timing-bad
compare-timing: | build
	mkdir -p $(COMPARE_DIR)
	for run in $(COMPARE_RUNS); do \
		IFS=: read level mode corner tag check sdc <<< "$$run"; \
		name=$(COMPARE_DIR)/$${level}_$${mode}_$$tag$${sdc:+_$$sdc}; sdc=$${sdc:-$$mode}; \
		signoff_dir=build/signoff/$$level/timing/$$mode/$$tag; \
		test -f $$signoff_dir/sta.tsv || { echo "no sign-off timing in $$signoff_dir"; exit 1; }; \
		cp $$signoff_dir/sta.tsv $$name.signoff.tsv; cp $$signoff_dir/$$check.rpt $$name.signoff.rpt; \
		env=$$([ $$level = codec_slice ] && echo '$(slice_env)' || echo '$(top_env)'); \
		env $$env VIEW_CORNER=$$corner MODE_SDC=constraints/$$level/$$sdc.sdc OUT=$$name OTHER_TSV=$$name.signoff.tsv \
			$(PNR) -exit flow/compare_timing.tcl > $$name.log 2>&1 || { tail -20 $$name.log; exit 1; }; \
		python3 scripts/compare_timing.py $$name.tsv $$name.signoff.tsv --flow-paths $$name.paths.rpt \
			--signoff-paths $$name.signoff.rpt --title "$$level $$sdc against $$mode $$tag ($$check)" > $$name.txt || exit 1; \
		cat $$name.txt; \
	done

compare-timing-bad:
	sh scripts/compare_timing_bad.sh $(COMPARE_DIR)/codec_slice_func_SS.tsv $(COMPARE_DIR)/codec_slice_func_SS.signoff.tsv
