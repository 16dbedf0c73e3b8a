# ============================================================================
# rules.mk    Reference model, test vectors and testbench runs
# ============================================================================
# Included by the root Makefile, which defines ROOT, BUILD and PYTHON.

BENCH_WORK    := $(BUILD)/bench
BENCH_THREADS ?= 4

# Behavioural models of the macros, as the sign-off configurations name them
TOP_MODELS  := views/fakeregfile_128x64.sv views/fakeregfile_64x64.sv views/wge_sensor.sv
LANE_MODELS := views/fakeregfile_128x64.sv views/fakeregfile_64x64.sv

# Warnings stop nothing, as in sign-off
VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                   --x-initial unique --x-assign unique -j $(BENCH_THREADS)

# $(call json_list,FILE,KEY...): a value or list from a design JSON, as words
json_list = $(shell cd $(ROOT) && $(PYTHON) -c 'import json, sys; \
  value = json.load(open("$(1)")); \
  [value := value[key] for key in sys.argv[1:]]; \
  print(value if isinstance(value, str) else " ".join(value))' $(2))

# $(call json_runs,FILE): the bench's runs, one per line, spaces kept
json_runs = cd $(ROOT) && $(PYTHON) -c 'import json; \
  bench = json.load(open("$(1)"))["bench"]; \
  period = json.load(open("$(1)"))["clocks"][0]["period_ns"]; \
  [print(run + f" +period_ns={period:g}") for run in bench["plusargs"]]'

# ----------------------------------------------------------------------------
# Model and vectors
# ----------------------------------------------------------------------------
.PHONY: vectors model-test

vectors:
	cd $(ROOT) && $(PYTHON) model/gen_cases.py

model-test:
	cd $(ROOT) && $(PYTHON) -m unittest discover -s model -p 'test_*.py'

# ----------------------------------------------------------------------------
# Benches
# ----------------------------------------------------------------------------
# Each bench is built with Verilator and every run of its design JSON is run
# from the project root, with the first clock's period appended. A run passes
# when its last line is BENCH PASS and nothing reports an error.

# $(call bench_level,NAME,DESIGN_JSON,MODELS)
define bench_level
	@mkdir -p $(BENCH_WORK)/$(1)/obj
	cd $(ROOT) && verilator $(VERILATOR_FLAGS) --top-module $(call json_list,$(2),bench top) \
	  --Mdir $(BENCH_WORK)/$(1)/obj -o bench \
	  $(3) $(call json_list,$(2),files) $(call json_list,$(2),bench files) \
	  > $(BENCH_WORK)/$(1)/build.log 2>&1 || { grep -m 20 '%Error' $(BENCH_WORK)/$(1)/build.log; exit 1; }
	@failed=0; \
	while read -r run; do \
	  name=$$(echo "$$run" | sed 's/ +period_ns=.*//; s/^+//; s/ +/,/g'); \
	  log=$(BENCH_WORK)/$(1)/run.$$name.log; \
	  start=$$(date +%s%N); \
	  ( cd $(ROOT) && $(BENCH_WORK)/$(1)/obj/bench +verilator+seed+1 $$run ) > $$log 2>&1; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  last=$$(grep -v '^- \|^FIGURE \|^$$' $$log | tail -1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|%Fatal' $$log; then \
	    printf '%-6s %-34s %6d ms  %s\n' PASS "$(1) $$name" $$milliseconds "$$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
	  else \
	    printf '%-6s %-34s %6d ms  %s\n' FAIL "$(1) $$name" $$milliseconds "$$(grep -m 1 'ERROR\|%Error\|BENCH FAIL' $$log)"; \
	    failed=1; \
	  fi; \
	done < <($(call json_runs,$(2))); \
	exit $$failed
endef

.PHONY: bench bench-top bench-lane

bench: bench-lane bench-top

bench-lane:
	$(call bench_level,wge_lane,designs/wge_lane.json,$(LANE_MODELS))

bench-top:
	$(call bench_level,wge,design.json,$(TOP_MODELS))
