# Top-level testbench: `make bench` builds it with Verilator and runs every run

BENCH_BUILD ?= build/bench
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

.PHONY: bench bench-build

bench-build: $(BENCH_BIN)

$(BENCH_BIN): $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_SOURCES) tb/bench.mk
	mkdir -p $(BENCH_BUILD)
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module depth_codec_tb \
		--build-jobs $(BENCH_JOBS) -Mdir $(BENCH_BUILD)/obj -o depth_codec_tb \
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
