# Testbench runs under Poppy, and the same bench built with Verilator.

SIM_DIR ?= build/bench
BENCH_TOP ?= bp_search_tb
BENCH_FILES ?= $(if $(wildcard $(DESIGN_JSON)),$(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))'),tb/bp_search_tb.sv)
# simulation models of the SRAM macro and the clock gate cell
SIM_MODELS ?= $(sort $(wildcard tb/models/*.sv))
CLK_CORE_PERIOD_NS ?= 0.7407
SIM_THREADS ?= 3
TEST ?= workload
SEED ?= 1

# RTL sources: the design file's list when it exists, else rtl/ with the package first
DESIGN_JSON ?= design.json
RTL_FILES ?= $(if $(wildcard $(DESIGN_JSON)),$(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))'),rtl/bp_search_pkg.sv $(filter-out rtl/bp_search_pkg.sv,$(sort $(wildcard rtl/*.sv))))

# Runs as TEST:SEED words, from the design file's bench plusargs when they are there
BENCH_RUNS_DEFAULT := workload:1 long_line:1 frame_change:1 stalls:1 qp_change:1 parity:1 restart:2 regs:3 \
                      reset_core:4 reset_fabric:5 reset_both:6 deadline:1
BENCH_RUNS ?= $(or $(if $(wildcard $(DESIGN_JSON)),$(shell python3 -c 'import json, re; \
  runs = (json.load(open("$(DESIGN_JSON)")).get("bench") or {}).get("plusargs", []); \
  print(" ".join(re.search(r"\+test=(\S+)", r)[1] + ":" + (re.search(r"\+seed=(\d+)", r) or [0, "1"])[1] for r in runs))')), \
  $(BENCH_RUNS_DEFAULT))

# Bench macros from the design file's bench defines, NAME=VALUE strings, the
# same for both simulators. The bench does not build without EXPECTED_ID.
BENCH_DEFINES ?= $(if $(wildcard $(DESIGN_JSON)),$(shell python3 -c 'import json, shlex, sys; \
  defines = (json.load(open("$(DESIGN_JSON)")).get("bench") or {}).get("defines") or []; \
  valid = isinstance(defines, list) and all(isinstance(d, str) and d for d in defines); \
  print(" ".join(shlex.quote("+define+" + d) for d in defines)) if valid \
  else sys.exit("$(DESIGN_JSON): bench defines must be a list of NAME=VALUE strings")'))

# RTL macros from the design file's own defines, such as a layout's release number
RTL_DEFINES ?= $(if $(wildcard $(DESIGN_JSON)),$(shell python3 -c 'import json, shlex, sys; \
  defines = json.load(open("$(DESIGN_JSON)")).get("defines") or []; \
  valid = isinstance(defines, list) and all(isinstance(d, str) and d for d in defines); \
  print(" ".join(shlex.quote("+define+" + d) for d in defines)) if valid \
  else sys.exit("$(DESIGN_JSON): defines must be a list of NAME=VALUE strings")'))

POPPY_SIM = poppy sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --timescale 1ns/1ps \
            $(RTL_DEFINES) $(BENCH_DEFINES) --top $(BENCH_TOP) $(RTL_FILES) $(SIM_MODELS) $(BENCH_FILES)

VERILATOR_BIN = $(SIM_DIR)/verilator/$(BENCH_TOP)

.PHONY: bench bench-run bench-verilator

# every run, one log each; fails when any run does not end with BENCH PASS
bench:
	@mkdir -p $(SIM_DIR)
	@failed=""; \
	for run in $(BENCH_RUNS); do \
	  test=$${run%%:*}; seed=$${run#*:}; log=$(SIM_DIR)/$$test.log; \
	  start=$$(date +%s.%N); \
	  $(POPPY_SIM) --seed $$seed +test=$$test +seed=$$seed +period_ns=$(CLK_CORE_PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if [ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then \
	    printf '%-14s pass  %6.2f s\n' $$test $$seconds; \
	  else \
	    printf '%-14s FAIL  %6.2f s  (%s)\n' $$test $$seconds $$log; failed="$$failed $$test"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "failed runs:$$failed"; exit 1; fi

# one run, printed as it goes: make bench-run TEST=stalls SEED=1
bench-run:
	@mkdir -p $(SIM_DIR)
	@$(POPPY_SIM) --seed $(SEED) +test=$(TEST) +seed=$(SEED) +period_ns=$(CLK_CORE_PERIOD_NS) 2>&1 | tee $(SIM_DIR)/$(TEST).log; \
	[ "$$(tail -n 1 $(SIM_DIR)/$(TEST).log)" = "BENCH PASS" ]

# the bench as the sign-off flow builds it, with every run timed
# The bench's tasks come out as one C++ file of about 30 MB, which takes about
# 45 minutes to compile here; sign-off's own build of the bench is far quicker.
bench-verilator:
	@mkdir -p $(SIM_DIR)/verilator
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j $(SIM_THREADS) $(RTL_DEFINES) $(BENCH_DEFINES) --top-module $(BENCH_TOP) \
	  -Mdir $(SIM_DIR)/verilator -o $(BENCH_TOP) $(RTL_FILES) $(SIM_MODELS) $(BENCH_FILES) > $(SIM_DIR)/verilator/build.log 2>&1
	@failed=""; \
	for run in $(BENCH_RUNS); do \
	  test=$${run%%:*}; seed=$${run#*:}; log=$(SIM_DIR)/verilator/$$test.log; \
	  start=$$(date +%s.%N); \
	  $(VERILATOR_BIN) +test=$$test +seed=$$seed +period_ns=$(CLK_CORE_PERIOD_NS) > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	    printf '%-14s pass  %6.2f s\n' $$test $$seconds; \
	  else \
	    printf '%-14s FAIL  %6.2f s  (%s)\n' $$test $$seconds $$log; failed="$$failed $$test"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "failed runs:$$failed"; exit 1; fi
