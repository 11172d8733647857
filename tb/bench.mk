# Top-level testbench: `make bench` builds it with Verilator and runs every run

# BENCH_LANES=8 builds the slices with eight encoder lanes in a folder of its own
BENCH_LANES ?= 4
ifeq ($(BENCH_LANES),4)
BENCH_BUILD ?= build/bench
BENCH_DEFINES :=
else
BENCH_BUILD ?= build/bench_lanes$(BENCH_LANES)
BENCH_DEFINES := +define+DEPTH_CODEC_ENCODER_LANES=$(BENCH_LANES)
endif
BENCH_JOBS ?= 8
BENCH_PERIOD_NS ?= 0.9434

BENCH_RTL := $(wildcard rtl/common/*.sv) $(wildcard rtl/slice/*.sv) $(wildcard rtl/top/*.sv)
BENCH_MODELS := $(wildcard tb/macros/*.sv) $(wildcard tb/cells/*.sv)
BENCH_SOURCES := tb/depth_tb_pkg.sv tb/mem_fabric_port.sv tb/dt_requester.sv tb/axil_master.sv \
	tb/jtag_driver.sv tb/depth_codec_tb.sv
BENCH_BIN := $(BENCH_BUILD)/obj/depth_codec_tb

# One entry a run, its plusargs joined by commas
BENCH_RUNS ?= test=formats test=ports test=evict test=core_reset test=axil_reset test=bist \
	test=flush test=workload test=cases test=random,seed=1 test=random,seed=2,credits=4,latency=40 \
	test=random,seed=3,idle=30,throttle=30

.PHONY: bench bench-build bench-rate-bad

bench-build: $(BENCH_BIN)

$(BENCH_BIN): $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_SOURCES) tb/bench.mk
	mkdir -p $(BENCH_BUILD)
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module depth_codec_tb \
		--build-jobs $(BENCH_JOBS) -Mdir $(BENCH_BUILD)/obj -o depth_codec_tb $(BENCH_DEFINES) \
		$(BENCH_MODELS) $(BENCH_RTL) $(BENCH_SOURCES) > $(BENCH_BUILD)/build.log 2>&1 \
		|| { grep -E '%Error' $(BENCH_BUILD)/build.log | head -20; exit 1; }

# A run passes when its own last line is BENCH PASS (the simulator's closing
# report, whose lines start with a dash, follows it) and no check failed.
bench: $(BENCH_BIN)
	@failed=0; total=0; \
	for run in $(BENCH_RUNS); do \
		log=$(BENCH_BUILD)/$$run.log; \
		start=$$(date +%s%N); \
		timeout 120 $(BENCH_BIN) $$(echo "+$$run" | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
		ms=$$(( ($$(date +%s%N) - start) / 1000000 )); total=$$(( total + ms )); \
		last=$$(grep -v '^- ' $$log | tail -n 1); \
		if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|^ERROR\|%Error' $$log; then \
			printf 'pass  %6d ms  %s\n' $$ms $$run; \
		else \
			printf 'FAIL  %6d ms  %s\n' $$ms $$run; grep -m 5 '^ERROR\|BENCH FAIL\|%Error' $$log; failed=1; \
		fi; \
	done; \
	printf 'all runs: %d ms\n' $$total; \
	exit $$failed

# The workload run on one credit a port, returned after up to 8 cycles, must
# fail the rate check and nothing else.
bench-rate-bad: $(BENCH_BIN)
	@log=$(BENCH_BUILD)/rate-bad.log; \
	timeout 120 $(BENCH_BIN) +test=workload +credits=1 +credit_delay=8 +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	grep '^FIGURE encode\|^ERROR\|^BENCH' $$log; \
	last=$$(grep -v '^- ' $$log | tail -n 1); \
	if [ "$$last" = "BENCH FAIL: 1 errors" ] && grep -q '^ERROR .*rate: slice .* above 31 x 64 / ' $$log; then \
		echo 'bench-rate-bad: the rate check fails as expected'; \
	else \
		echo 'bench-rate-bad: the workload run did not fail on the rate alone'; exit 1; \
	fi

# Unit testbenches of the encoder and the slice at both lane counts. Each run
# passes only on its own PASS line; its output is kept beside its build.
UNIT_LANES ?= 4 8
UNIT_ENCODER_SEEDS ?= 1 2

.PHONY: unit-encoder unit-slice

unit-encoder:
	@failed=0; \
	for lanes in $(UNIT_LANES); do \
		dir=build/unit_encoder; [ $$lanes = 4 ] || dir=build/unit_encoder_lanes$$lanes; mkdir -p $$dir; \
		for seed in $(UNIT_ENCODER_SEEDS); do \
			start=$$(date +%s); \
			if LANES=$$lanes tests/unit/encoder/run.sh $$seed > $$dir/unit_$$seed.log 2>&1; then result=pass; \
			else result=FAIL; failed=1; fi; \
			printf '%s  %4d s  encoder, %d lanes, seed %d: %s\n' $$result $$(( $$(date +%s) - start )) $$lanes $$seed \
				"$$(grep -h 'errors: ' $$dir/unit_$$seed.log)"; \
			[ $$result = pass ] || grep -m 5 'ERROR\|%Error' $$dir/unit_$$seed.log; \
		done; \
	done; \
	exit $$failed

unit-slice:
	@failed=0; \
	for lanes in $(UNIT_LANES); do \
		dir=build/unit_slice; [ $$lanes = 4 ] || dir=build/unit_slice_lanes$$lanes; mkdir -p $$dir; \
		start=$$(date +%s); \
		if LANES=$$lanes tests/unit/slice/run.sh > $$dir/unit.log 2>&1; then result=pass; else result=FAIL; failed=1; fi; \
		printf '%s  %4d s  slice, %d lanes: %s\n' $$result $$(( $$(date +%s) - start )) $$lanes \
			"$$(grep -h 'tile-store reads checked' $$dir/unit.log)"; \
		[ $$result = pass ] || grep -m 5 'ERROR\|FAIL\|%Error' $$dir/unit.log; \
	done; \
	exit $$failed
