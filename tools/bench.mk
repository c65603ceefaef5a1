# ============================================================================
# bench.mk    Simulator commands of the top-level testbench
# ============================================================================

BENCH_TOP     := psu_tb
BENCH_FILES   := tb/psu_tb_pkg.sv tb/psu_tb.sv
BENCH_RTL     ?= $(sort $(wildcard rtl/psu*.sv))
BENCH_MODELS  ?= $(sort $(wildcard tb/models/*.sv))
BENCH_DIR     ?= build/tb
BENCH_PERIOD  ?= 1.111
BENCH_SEED    ?= 1
BENCH_JOBS    ?= 4

# A failed assertion stops a Verilator run. BENCH_ASSERTION_STOP=no raises
# the error limit so that the run goes on, which a planted fault needs when
# its wrong result must reach the ports. The log still fails the run.
BENCH_ASSERTION_STOP ?= yes
BENCH_RUN_OPTIONS    = $(if $(filter no,$(BENCH_ASSERTION_STOP)),+verilator+error+limit+1000000)

# ----------------------------------------------------------------------------
# Runs, one set of plusargs each
# ----------------------------------------------------------------------------

BENCH_RUNS := workload prune random corners noise start core_reset apb_reset \
              min_reset crossing random_2 scan_reset

BENCH_ARGS_workload   := +test=workload
BENCH_ARGS_prune      := +test=prune
BENCH_ARGS_random     := +test=random +seed=1
BENCH_ARGS_corners    := +test=corners
BENCH_ARGS_noise      := +test=noise
BENCH_ARGS_start      := +test=start
BENCH_ARGS_core_reset := +test=core_reset
BENCH_ARGS_apb_reset  := +test=apb_reset
BENCH_ARGS_min_reset  := +test=min_reset
BENCH_ARGS_crossing   := +test=crossing
BENCH_ARGS_random_2   := +test=random +seed=2
BENCH_ARGS_scan_reset := +test=scan_reset

# A log passes when its last bench line is BENCH PASS and nothing failed.
# Port-trace lines of a traced run are not bench lines.
define bench_verdict
  if grep -q -e 'BENCH FAIL' -e '%Error' -e 'ERROR:' -e 'Assertion failed' $(1) \
     || [ "$$(grep -v -e '^- ' -e '^%Warning' -e '^TRACE ' $(1) | tail -n 1)" != "BENCH PASS" ]; then \
    echo "FAIL  $(2)"; exit 1; \
  else \
    echo "pass  $(2)"; \
  fi
endef

# ----------------------------------------------------------------------------
# Verilator, as the sign-off command builds the bench
# ----------------------------------------------------------------------------

BENCH_VERILATOR_BIN := $(BENCH_DIR)/verilator/V$(BENCH_TOP)

$(BENCH_VERILATOR_BIN): $(BENCH_FILES) $(BENCH_RTL) $(BENCH_MODELS)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j $(BENCH_JOBS) \
	  --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/verilator \
	  $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES) > $(BENCH_DIR)/verilator.log 2>&1 \
	  || (tail -n 40 $(BENCH_DIR)/verilator.log; exit 1)

.PHONY: bench bench-build bench-run bench-poppy bench-poppy-run

bench-build: $(BENCH_VERILATOR_BIN)

# Every run in turn, one log each
bench: $(BENCH_VERILATOR_BIN)
	mkdir -p $(BENCH_DIR)/logs
	@status=0; for run in $(BENCH_RUNS); do \
	  $(MAKE) --no-print-directory bench-run RUN=$$run || status=1; \
	done; exit $$status

# One run: make bench-run RUN=crossing
bench-run: $(BENCH_VERILATOR_BIN)
	mkdir -p $(BENCH_DIR)/logs
	@start=$$(date +%s.%N); \
	$(BENCH_VERILATOR_BIN) $(BENCH_ARGS_$(RUN)) +period_ns=$(BENCH_PERIOD) $(BENCH_RUN_OPTIONS) \
	  > $(BENCH_DIR)/logs/$(RUN).log 2>&1; \
	echo "$(RUN): $$(awk "BEGIN {printf \"%.2f\", $$(date +%s.%N) - $$start}") s"; \
	$(call bench_verdict,$(BENCH_DIR)/logs/$(RUN).log,$(RUN))

# ----------------------------------------------------------------------------
# Poppy, four-state, for unknown values after reset
# ----------------------------------------------------------------------------

$(BENCH_DIR)/files.f: $(BENCH_FILES) $(BENCH_RTL) $(BENCH_MODELS)
	mkdir -p $(BENCH_DIR)
	printf '%s\n' $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES) > $@

bench-poppy: $(BENCH_DIR)/files.f
	@status=0; for run in $(BENCH_RUNS); do \
	  $(MAKE) --no-print-directory bench-poppy-run RUN=$$run || status=1; \
	done; exit $$status

bench-poppy-run: $(BENCH_DIR)/files.f
	mkdir -p $(BENCH_DIR)/poppy
	@poppy sim -f $(BENCH_DIR)/files.f --top $(BENCH_TOP) --seed $(BENCH_SEED) \
	  --timescale 1ns/1ps --threads $(BENCH_JOBS) $(BENCH_ARGS_$(RUN)) +period_ns=$(BENCH_PERIOD) \
	  > $(BENCH_DIR)/poppy/$(RUN).log 2>&1 || echo "exit status $$?" >> $(BENCH_DIR)/poppy/$(RUN).log; \
	$(call bench_verdict,$(BENCH_DIR)/poppy/$(RUN).log,$(RUN) (four-state))
