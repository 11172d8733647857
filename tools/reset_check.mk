# Four-state reset check of the top's RTL with the simulator, its failing case, and the
# netlist that the slice's gate-level checks read

RESET_CHECK_DIR := build/checks/reset
RESET_CHECK_SEED ?= 1
RESET_CHECK_FILES := $(TOP_FILES) $(wildcard tb/macros/*.sv) $(wildcard tb/cells/*.sv) tests/reset/reset_tb.sv
RESET_CHECK_SIM = $(SIM_EXE) sim --timescale 1ns/1ps --threads 4 --seed $(RESET_CHECK_SEED) --top reset_tb

# $(1) file list, $(2) log, $(3) defines; passes on exit 0 with RESET PASS as the bench's verdict
define reset_check_run
	$(RESET_CHECK_SIM) $(addprefix +define+,$(3)) -f $(1) > $(2) 2>&1; status=$$?; \
		grep -h 'RESET\|^read\|after power-on' $(2) | head -n 14; \
		[ $$status -eq 0 ] && grep -q '^RESET PASS' $(2)
endef

.PHONY: reset-check reset-check-bad
reset-check: | build
	mkdir -p $(RESET_CHECK_DIR)
	printf '%s\n' $(RESET_CHECK_FILES) > $(RESET_CHECK_DIR)/files.f
	$(call reset_check_run,$(RESET_CHECK_DIR)/files.f,$(RESET_CHECK_DIR)/reset.log,)

# The copy passes as it is and fails with the define that leaves the memory request valid without reset.
reset-check-bad: | build
	rm -rf $(RESET_CHECK_DIR)/bad
	python3 tests/cases/reset/make_bad_rtl.py $(RESET_CHECK_DIR)/bad
	printf '%s\n' $(filter-out $(TOP_FILES),$(RESET_CHECK_FILES)) >> $(RESET_CHECK_DIR)/bad/files.f
	$(call reset_check_run,$(RESET_CHECK_DIR)/bad/files.f,$(RESET_CHECK_DIR)/bad/copy.log,)
	! { $(call reset_check_run,$(RESET_CHECK_DIR)/bad/files.f,$(RESET_CHECK_DIR)/bad/broken.log,RESET_CHECK_NO_VALID_RESET); }
	grep -q 'RESET FAIL.*mf[0-7]_req_valid' $(RESET_CHECK_DIR)/bad/broken.log

# The routed slice's netlist, written from its database as the flow's export writes a stage, unless
# the layout has written one itself
CHECK_NETLIST := build/checks/netlist/codec_slice.v
SLICE_ROUTED_NETLIST := $(or $(wildcard $(SLICE_BUILD)/9_detail_route.v),$(CHECK_NETLIST))
NETLIST_SIM = $(SIM_EXE) sim --timescale 1ns/1ps -nospecify --threads 4 --seed 1

.PHONY: check-netlist scan-check scan-check-bad bist-check bist-check-bad
check-netlist: | build
	test -f $(SLICE_BUILD)/9_detail_route.odb
	if [ ! -f $(CHECK_NETLIST) ] || [ $(SLICE_BUILD)/9_detail_route.odb -nt $(CHECK_NETLIST) ]; then \
		mkdir -p $(dir $(CHECK_NETLIST)); \
		ODB=$(SLICE_BUILD)/9_detail_route.odb DEF=$(CHECK_NETLIST:.v=.def) NETLIST=$(CHECK_NETLIST) \
			$(PNR) -exit tools/export_stage.tcl > $(dir $(CHECK_NETLIST))export.log 2>&1 \
			|| { tail -20 $(dir $(CHECK_NETLIST))export.log; exit 1; }; \
	fi

# Scan shift and capture through every chain, four-state
scan-check: check-netlist
	SCAN_SIM="$(NETLIST_SIM) --top scan_tb" python3 scripts/scan_shift.py --netlist $(SLICE_ROUTED_NETLIST)

# Two chains' connections swapped: the check must fail on their lengths.
scan-check-bad: check-netlist
	mkdir -p build/checks/scan/bad
	python3 tests/cases/scan/make_swapped.py $(SLICE_ROUTED_NETLIST) build/checks/scan/bad/swapped.v
	! SCAN_SIM="$(NETLIST_SIM) --top scan_tb" python3 scripts/scan_shift.py --netlist build/checks/scan/bad/swapped.v \
		--out build/checks/scan/bad/run > build/checks/scan/bad/check.log 2>&1
	grep 'FAIL\|simulated' build/checks/scan/bad/check.log
	grep -q 'FAIL chain lengths differ' build/checks/scan/bad/check.log
