# Metal revision 0x01: a copy of the sources with the RTL and testbench changes applied, and its benches

ECO_DIR ?= build/eco
ECO_SRC = $(ECO_DIR)/src
ECO_RTL_PATCH ?= eco/rtl.patch
ECO_TB_PATCH ?= eco/tb.patch
ECO_INPUTS := $(shell find rtl tb designs -type f)

# The runs of the base bench and the byte-strobe run
ECO_BENCH_RUNS ?= $(BENCH_RUNS) test=strobes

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
		design["bench"]["plusargs"] += [] if "+test=strobes" in design["bench"]["plusargs"] else ["+test=strobes"]; \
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
# bist, and the ID, byte lanes and COMMAND in strobes. Every error must be one of those, and each run's
# count is pinned, since a run prints only its first 40 errors.
ECO_BAD := $(ECO_DIR)/bench_bad$(ECO_LANES)
ECO_BAD_COUNTS := test=axil_reset:5 test=bist:1 test=strobes:43
ECO_ID_ERRORS := -e 'axil: register 00 reads 0dc00100, expected 0dc00101$$' \
	-e 'axil: reads of DEPTH_BASE and ID with the first held [0-9]* cycles give [0-9a-f]* and 0dc00100$$'
ECO_STROBE_ERRORS := -e 'axil: [A-Z_]* reads [0-9a-f]* after [0-9a-f]* over [0-9a-f]* with wstrb [01]\{4\}, expected' \
	-e 'axil: COMMAND write of [0-9a-f]* with wstrb [01]\{4\} started a command$$'

eco-bench-bad: $(ECO_SRC)/designs/depth_codec.json
	rm -f $(ECO_BAD)/*.log
	$(MAKE) --no-print-directory bench-build BENCH_BUILD=$(ECO_BAD) $(ECO_TB)
	! $(MAKE) --no-print-directory bench BENCH_BUILD=$(ECO_BAD) $(ECO_TB) BENCH_RUNS="$(ECO_BENCH_RUNS)" \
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
