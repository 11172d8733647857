# Reference model: unit tests, test cases and the Murphi protocol models.
# The protocol models are run by hand (make model), not in CI.

PYTHON ?= python3
RUMUR ?= rumur
CC ?= gcc
THREADS ?= 8
TIME_LIMIT ?= 300
BUILD ?= ../build/model

MURPHI_CFLAGS = -std=gnu11 -O2 -mcx16

.PHONY: all test cases model check-broken \
	memory_port memory_port_progress slice_pipeline \
	broken-fabric broken-fabric-buffer broken-requester broken-mode-update \
	broken-victim-way broken-victim-overlap broken-pipeline-mode-update

all: test

test:
	cd .. && $(PYTHON) -m pytest -q -p no:cacheprovider model/tests

cases:
	cd .. && $(PYTHON) -m model.make_cases --out tests/cases

# Each run copies a model with some constants overridden (NAME=VALUE words),
# builds its verifier and runs it with a time limit, which counts as a failure.
# $(1) run name, $(2) model, $(3) overrides, $(4) deadlock detection
define verify
	@mkdir -p $(BUILD)
	@cp murphi/$(2).m $(BUILD)/$(1).m
	@for setting in $(3); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  grep -q "^  $$name: " $(BUILD)/$(1).m || { echo "$(1): no constant $$name"; exit 1; }; \
	  sed -i "s/^\(  $$name:\) *[A-Za-z0-9]*;/\1 $$value;/" $(BUILD)/$(1).m; \
	done
	$(RUMUR) --threads $(THREADS) --pack-state off --deadlock-detection $(4) \
	  --output $(BUILD)/$(1).c $(BUILD)/$(1).m
	$(CC) $(MURPHI_CFLAGS) -o $(BUILD)/$(1) $(BUILD)/$(1).c -lpthread
	@echo "$(1): running (limit $(TIME_LIMIT) s, log in $(BUILD)/$(1).log)"
	@start=$$(date +%s); \
	timeout $(TIME_LIMIT) $(BUILD)/$(1) > $(BUILD)/$(1).log 2>&1; status=$$?; \
	echo "$(1): exit $$status after $$(( $$(date +%s) - start )) s"; \
	grep -v '^[[:space:]]*thread' $(BUILD)/$(1).log | grep -E 'states,|error|failed|deadlock' | head -5; \
	if [ $$status -eq 124 ]; then echo "$(1): time limit reached"; fi; \
	exit $$status
endef

model: memory_port memory_port_progress slice_pipeline

memory_port:
	$(call verify,memory_port,memory_port,,stuck)

memory_port_progress:
	$(call verify,memory_port_progress,memory_port,RESETS=0 PROGRESS=true,stuck)

slice_pipeline:
	$(call verify,slice_pipeline,slice_pipeline,,stuttering)

# Deliberately broken variants. Every one of these targets is expected to
# fail; check-broken passes only when all of them do.
broken-fabric:
	$(call verify,broken_fabric,memory_port,LATE_RESPONSES=true,stuck)

broken-fabric-buffer:
	$(call verify,broken_fabric_buffer,memory_port,FABRIC_QUEUE=2,stuck)

broken-requester:
	$(call verify,broken_requester,memory_port,RESETS=0 HOLDING_REQUESTER=true,stuck)

broken-mode-update:
	$(call verify,broken_mode_update,memory_port,RESETS=0 EARLY_MODE_UPDATE=true,stuck)

broken-victim-way:
	$(call verify,broken_victim_way,slice_pipeline,EARLY_RELEASE=true,stuttering)

broken-victim-overlap:
	$(call verify,broken_victim_overlap,slice_pipeline,OVERLAPPED_VICTIMS=true,stuttering)

broken-pipeline-mode-update:
	$(call verify,broken_pipeline_mode_update,slice_pipeline,EARLY_MODE_UPDATE=true,stuttering)

BROKEN = broken-fabric broken-fabric-buffer broken-requester broken-mode-update \
	broken-victim-way broken-victim-overlap broken-pipeline-mode-update

check-broken:
	@for target in $(BROKEN); do \
	  if $(MAKE) --no-print-directory $$target > $(BUILD)/$$target.make.log 2>&1; then \
	    echo "$$target: passed, but it must fail"; exit 1; \
	  elif grep -q 'time limit reached\|no constant' $(BUILD)/$$target.make.log; then \
	    echo "$$target: did not run to a counterexample"; exit 1; \
	  else \
	    echo "$$target: fails as expected"; \
	  fi; \
	done
