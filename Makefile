# ============================================================================
# Makefile    Build targets of the precoder selection unit
# ============================================================================

# ============================================================================
# Design
# ============================================================================

TOP          := psu
LANES        ?= 4
RTL          := $(sort $(wildcard rtl/*.sv))
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
THREADS      ?= 4

# Constraints that every mode file and the flow's file read
SHARED_SDC   := constraints/psu_common.sdc constraints/psu_budgets.sdc

BUILD     := build
BUILD_DIR := $(shell mkdir -p $(BUILD) && cd $(BUILD) && pwd -P)

# Every result: layout, hand-off views, pictures, sign-off and own checks
.DEFAULT_GOAL := all
.PHONY: all
all: signoff pnr-images pnr-images-1g pnr-images-tall pnr-images-7sram eco-images eco-masks-all

# ============================================================================
# Lint
# ============================================================================

# Unused bits of shared buses are part of the design, so only those warnings
# are left out
.PHONY: lint

lint:
	verilator --lint-only -Wall -Wno-UNUSEDSIGNAL --top-module $(TOP) -GLANES=$(LANES) -y tb/models $(RTL)

# ============================================================================
# Content stamps
# ============================================================================

# A stage depends on the stamps of its sources, not on the sources. A stamp
# holds its source's hash and is rewritten only when that hash changes, so a
# fresh checkout or a touched file that keeps its content redoes nothing.
STAMPS := $(BUILD)/stamps

stamp = $(addprefix $(STAMPS)/,$(addsuffix .sha,$(1)))

$(STAMPS)/%.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $* | cmp -s - $@ || sha256sum $* > $@

.PHONY: FORCE
FORCE:

# ============================================================================
# Tool stages
# ============================================================================

include $(wildcard tools/*.mk)

# ============================================================================
# Continuous integration
# ============================================================================

# Function checks, then the flow through placement with its own checks and
# the equivalence of the placed netlist, whose DEF must equal release 1.1's
# byte for byte. Release 1.4's bench with the runs of its mends, its function
# checks on the patched RTL, and the mends' runs failing on release 1.3's
# RTL follow, then release 4.1's bench, two of the port-trace comparisons
# of releases 1.4 and 4.1, and release 2.1's function checks at 1.0 ns. The
# placements of releases 2.0, 3.0 and 4.0, which the metal changes keep,
# must equal their records byte for byte, each with its floorplan check, and
# the early sign-offs of the four placements end it. The grade's early
# sign-off reads release 2.0's design description.
CI_FUNCTION := lock,design,bench,coverage,mutants

# Release 1.4's RTL differs from release 1.1's in the STATUS error bit, the
# cross load, the three mends and the ID, so CI leaves its mutants to the
# whole sign-off, which keeps CI within 20 minutes
CI_FUNCTION_1_4 := lock,design,bench,coverage

.PHONY: ci signoff own-checks

ci:
	$(MAKE) check-pending check-readme
	signoff run signoff/psu.toml --only $(CI_FUNCTION) --out $(BUILD)/signoff/ci-function
	$(MAKE) place
	$(MAKE) check-floorplan
	$(MAKE) equivalence EQ_NETLIST=$(BUILD)/pnr/4_place.v EQ_HINTS=
	$(MAKE) check-place-1-1
	$(MAKE) bench-1-4
	signoff run signoff/psu_eco3.toml --only $(CI_FUNCTION_1_4) --out $(BUILD)/signoff/ci-function-1-4
	$(MAKE) bench-1-4-reference
	$(MAKE) bench-4-1
	$(MAKE) trace-compare-1-4-4-1-short
	$(MAKE) design-2-1 design-1g
	signoff run signoff/psu_1g_eco.toml --only lock,design,bench --out $(BUILD)/signoff/ci-function-2-1
	$(MAKE) place-1g
	$(MAKE) check-place-2-0
	$(MAKE) check-floorplan-1g
	$(MAKE) place-tall
	$(MAKE) check-place-3-0
	$(MAKE) check-floorplan-tall
	$(MAKE) place-7sram
	$(MAKE) check-place-4-0
	$(MAKE) check-floorplan-7sram
	$(MAKE) ci-early

# The early sign-offs of the four placements run side by side, each into a
# log of its own, which is printed when all have ended
CI_EARLY := psu:pnr psu_1g:pnr_1g psu_tall:pnr_tall psu_7sram:pnr_7sram

.PHONY: ci-early
ci-early:
	@mkdir -p $(BUILD)/signoff
	@status=0; pids=""; \
	for pair in $(CI_EARLY); do \
	  config=$${pair%%:*}; folder=$${pair##*:}; \
	  signoff run signoff/$$config.toml --early $(BUILD)/$$folder/4_place.def --out $(BUILD)/signoff/ci-early-$$config \
	    > $(BUILD)/signoff/ci-early-$$config.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for pair in $(CI_EARLY); do \
	  config=$${pair%%:*}; echo "signoff run signoff/$$config.toml --early"; cat $(BUILD)/signoff/ci-early-$$config.log; \
	done; \
	exit $$status

# ============================================================================
# Release 1.2: the change of eco/, made in metal on release 1.1's spare cells
# ============================================================================

# The patches apply to a copy of rtl/, tb/ and tests/cases/ under the build
# folder, which also holds the copy's design description. The committed
# sources stay those of release 1.1.
ECO_PATCHES := eco/rtl.patch eco/tb.patch
R12         := $(BUILD)/r12
R12_SYNTH   := $(BUILD)/synth_1_2
R12_SOURCES := $(call stamp,$(ECO_PATCHES) scripts/eco_copy.py design.json $(RTL) \
                 $(wildcard tb/*.sv tb/models/*.sv) $(sort $(wildcard tests/cases/*/*)))

.PHONY: eco-copy bench-1-2 bench-1-2-run synth-1-2

eco-copy: $(R12)/design.json

$(R12)/design.json: $(R12_SOURCES)
	python3 scripts/eco_copy.py --out $(R12) $(ECO_PATCHES)

# The patched bench on the patched RTL, every run or one (RUN=name)
R12_BENCH = BENCH_RTL='$$(sort $$(wildcard $(R12)/rtl/psu*.sv))' \
            BENCH_FILES='$(R12)/tb/psu_tb_pkg.sv $(R12)/tb/psu_tb.sv' BENCH_DIR=$(BUILD)/tb_1_2

bench-1-2: eco-copy
	$(MAKE) --no-print-directory bench $(R12_BENCH)

bench-1-2-run: eco-copy
	$(MAKE) --no-print-directory bench-run RUN=$(RUN) $(R12_BENCH)

# One run on the copy as it stands, which a planted fault may have changed.
# A failed run prints its first failure from the log.
.PHONY: bench-1-2-as-is
bench-1-2-as-is:
	$(MAKE) --no-print-directory bench-run RUN=$(RUN) $(R12_BENCH) BENCH_DIR=$(BUILD)/tb_1_2_as_is \
	  || { grep -m 1 -e 'Assertion failed' -e 'BENCH FAIL' -e '%Error' $(BUILD)/tb_1_2_as_is/logs/$(RUN).log; exit 1; }

# The patched RTL through release 1.1's synthesis script, in a folder of its
# own because the copy is made afresh
synth-1-2: eco-copy
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(R12_SYNTH) RTL='$$(sort $$(wildcard $(R12)/rtl/*.sv))'

# Masks of the ECO's GDS that differ from release 1.1's, for the run record
.PHONY: eco-masks
eco-masks: $(BUILD)/eco/reports/psu_1_2_masks.txt

$(BUILD)/eco/reports/psu_1_2_masks.txt: $(BUILD)/pnr/7_eco.gds $(BUILD)/eco/psu_1_2.gds scripts/mask_diff.py
	python3 scripts/mask_diff.py $(BUILD)/pnr/7_eco.gds $(BUILD)/eco/psu_1_2.gds \
	  --layers $(PLATFORM_DIR)/KLayout/asap7.lyp -o $@

# Masks of release 1.3's GDS that differ from release 1.2's
.PHONY: eco-masks-1-3
eco-masks-1-3: $(BUILD)/eco13/reports/psu_1_3_masks.txt

$(BUILD)/eco13/reports/psu_1_3_masks.txt: $(BUILD)/eco/psu_1_2.gds $(BUILD)/eco13/psu_1_3.gds scripts/mask_diff.py
	python3 scripts/mask_diff.py $(BUILD)/eco/psu_1_2.gds $(BUILD)/eco13/psu_1_3.gds \
	  --layers $(PLATFORM_DIR)/KLayout/asap7.lyp -o $@

# Masks of each current change's GDS that differ from its start's
CHANGE_MASKS := $(BUILD)/eco14/reports/psu_1_4_masks.txt $(BUILD)/eco21/reports/psu_2_1_masks.txt \
                $(BUILD)/eco31/reports/psu_3_1_masks.txt $(BUILD)/eco41/reports/psu_4_1_masks.txt

.PHONY: eco-masks-all
eco-masks-all: $(CHANGE_MASKS)

$(BUILD)/eco14/reports/psu_1_4_masks.txt: $(BUILD)/eco13/psu_1_3.gds $(BUILD)/eco14/psu_1_4.gds scripts/mask_diff.py
$(BUILD)/eco21/reports/psu_2_1_masks.txt: $(BUILD)/pnr_1g/7_eco.gds $(BUILD)/eco21/psu_2_1.gds scripts/mask_diff.py
$(BUILD)/eco31/reports/psu_3_1_masks.txt: $(BUILD)/pnr_tall/7_eco.gds $(BUILD)/eco31/psu_3_1.gds scripts/mask_diff.py
$(BUILD)/eco41/reports/psu_4_1_masks.txt: $(BUILD)/pnr_7sram/7_eco.gds $(BUILD)/eco41/psu_4_1.gds scripts/mask_diff.py

$(CHANGE_MASKS):
	python3 scripts/mask_diff.py $(word 1,$^) $(word 2,$^) --layers $(PLATFORM_DIR)/KLayout/asap7.lyp -o $@

# ============================================================================
# Release 2.0: the 1 GHz grade
# ============================================================================

# Release 1.2's function, laid out anew at a 1.0 ns core clock from the
# patched copy, with constraints, settings and folders of its own. The
# crossing and random runs take a period 0.7 % short of 1.0 ns, since at
# 1.0 ns clk and pclk lock at 5:1 and their phases would never sweep.
G1_PERIOD     := 1.0
G1_SWEEP      := 0.993
G1_DESIGN     := $(R12)/design_1g.json
G1_SDC        := constraints/psu_1g_
G1_SHARED_SDC := $(G1_SDC)common.sdc $(G1_SDC)budgets.sdc
G1_SYNTH      := $(BUILD)/synth_1g
G1_PNR        := $(BUILD)/pnr_1g

.PHONY: design-1g bench-1g bench-1g-run synth-1g floorplan-1g place-1g cts-1g global-route-1g layout-1g views-1g \
        compare-views-1g pnr-images-1g

design-1g: $(G1_DESIGN)

$(G1_DESIGN): $(R12)/design.json scripts/grade_design.py
	python3 scripts/grade_design.py $< --period-ns $(G1_PERIOD) --sweep-ns $(G1_SWEEP) \
	  --sweep-runs +test=crossing,+test=random --sdc $(G1_SDC)func.sdc -o $@

# The patched bench at the grade's period
G1_BENCH = $(R12_BENCH) BENCH_DIR=$(BUILD)/tb_1g BENCH_PERIOD=$(G1_PERIOD) \
           BENCH_ARGS_crossing='+test=crossing +period_ns=$(G1_SWEEP)' \
           BENCH_ARGS_random='+test=random +seed=1 +period_ns=$(G1_SWEEP)' \
           BENCH_ARGS_random_2='+test=random +seed=2 +period_ns=$(G1_SWEEP)'

bench-1g: eco-copy
	$(MAKE) --no-print-directory bench $(G1_BENCH)

bench-1g-run: eco-copy
	$(MAKE) --no-print-directory bench-run RUN=$(RUN) $(G1_BENCH)

# Synthesis and layout of the grade: every stage target of the flow, run
# with the grade's folders, constraints and settings
G1_MAKE = $(MAKE) --no-print-directory RTL='$$(sort $$(wildcard $(R12)/rtl/*.sv))' \
          SYNTH_DIR=$(G1_SYNTH) SYNTH_SDC=$(G1_SDC)func.sdc SHARED_SDC='$(G1_SHARED_SDC)' \
          PNR_DIR=$(G1_PNR) PNR_NETLIST=$(G1_SYNTH)/psu.v \
          PNR_SDC=$(G1_SDC)flow.sdc PNR_SETTINGS=flow/grade_1g.tcl VIEW_SDC_PREFIX=$(G1_SDC)

synth-1g: eco-copy
	$(G1_MAKE) synth

floorplan-1g place-1g cts-1g global-route-1g: %-1g: eco-copy
	$(G1_MAKE) $*

layout-1g: eco-copy
	$(G1_MAKE) eco

views-1g: eco-copy
	$(G1_MAKE) views

pnr-images-1g: eco-copy
	$(G1_MAKE) pnr-images

# The grade's timing models against its routed block at the period of its
# own constraints, on the extraction of the grade's last whole sign-off run
compare-views-1g: eco-copy
	$(G1_MAKE) compare-views COMPARE_SPEF=$(BUILD)/signoff/psu_1g/parasitics/FF.spef

# ============================================================================
# Release 3.0: the tall derivative
# ============================================================================

# Release 1.2's function at 900 MHz, on the block's own constraints, laid out
# anew from the patched copy in the upright outline of the column slot, with
# a floorplan, pins, grid and settings of its own.
TALL_SETTINGS := flow/tall.tcl
TALL_SYNTH    := $(BUILD)/synth_tall
TALL_PNR      := $(BUILD)/pnr_tall

.PHONY: synth-tall floorplan-tall place-tall cts-tall global-route-tall layout-tall views-tall \
        compare-views-tall pnr-images-tall

TALL_MAKE = $(MAKE) --no-print-directory RTL='$$(sort $$(wildcard $(R12)/rtl/*.sv))' \
            SYNTH_DIR=$(TALL_SYNTH) PNR_DIR=$(TALL_PNR) PNR_NETLIST=$(TALL_SYNTH)/psu.v \
            PNR_SETTINGS=$(TALL_SETTINGS) PNR_FLOORPLAN=flow/tall_floorplan.tcl \
            PNR_LEVEL_FILES='flow/tall_pins.tcl flow/tall_grid.tcl'

synth-tall: eco-copy
	$(TALL_MAKE) synth

floorplan-tall place-tall cts-tall global-route-tall: %-tall: eco-copy
	$(TALL_MAKE) $*

layout-tall: eco-copy
	$(TALL_MAKE) eco

views-tall: eco-copy
	$(TALL_MAKE) views

pnr-images-tall: eco-copy
	$(TALL_MAKE) pnr-images

# The derivative's timing models against its routed block, on the extraction
# of its last whole sign-off run
compare-views-tall: eco-copy
	$(TALL_MAKE) compare-views COMPARE_SPEF=$(BUILD)/signoff/psu_tall/parasitics/FF.spef

# ============================================================================
# Release 4.0: the seven-SRAM derivative
# ============================================================================

# Release 1.2's function with the cross-Gram store in one 256x256 macro. Its
# copy takes release 1.2's patches, then the release's own, the new macro's
# model and the many-error case.
SRAM7_PATCHES := $(ECO_PATCHES) sram7/rtl.patch sram7/tb.patch
SRAM7_MACROS  := fakeram_256x128 fakeram7_64x256 fakeram7_256x32 fakeram7_256x256
SRAM7_ADDED   := sram7/fakeram7_256x256.sv=tb/models/fakeram7_256x256.sv \
                 sram7/cases/many_errors=tests/cases/many_errors
R40           := $(BUILD)/r40

# The sign-off command takes at most twelve runs: release 1.2's, with the
# many-error case in place of the second random seed
SRAM7_SIGNOFF_RUNS := +test=workload; +test=prune; +test=random +seed=1; +test=corners; +test=noise; \
                      +test=start; +test=core_reset; +test=apb_reset; +test=min_reset; +test=crossing; \
                      +test=many_errors; +test=scan_reset
R40_SOURCES   := $(R12_SOURCES) $(call stamp,$(SRAM7_PATCHES) sram7/fakeram7_256x256.sv \
                   $(sort $(wildcard sram7/cases/*/*)))

.PHONY: copy-7sram

copy-7sram: $(R40)/design.json

# A copy of the derivative into folder $(1), with any further patches $(2)
sram7_copy = python3 scripts/eco_copy.py --out $(1) $(addprefix --add ,$(SRAM7_ADDED)) --source rtl/psu_sram_256x256.sv \
  --macros $$(echo $(SRAM7_MACROS) | tr " " ,) --flow-sdc $(SRAM7_SDC)func.sdc --bench-runs '$(SRAM7_SIGNOFF_RUNS)' \
  $(SRAM7_PATCHES) $(2)

$(R40)/design.json: $(R40_SOURCES)
	$(call sram7_copy,$(R40))

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------

# Release 1.2's twelve runs, the many-error case judged as the workload is,
# and runs with random gaps and back-pressure over the timed cases and over
# the many-error case
BENCH_ARGS_many_errors   := +test=many_errors
BENCH_ARGS_gaps_1        := +test=gaps +seed=1
BENCH_ARGS_gaps_2        := +test=gaps +seed=2
BENCH_ARGS_gaps_3        := +test=gaps +seed=3
BENCH_ARGS_gaps_4        := +test=gaps +seed=4
BENCH_ARGS_errors_gaps_1 := +test=gaps +seed=5 +cases=many_errors
BENCH_ARGS_errors_gaps_2 := +test=gaps +seed=6 +cases=many_errors

GAP_RUNS    := gaps_1 gaps_2 gaps_3 gaps_4
SRAM7_RUNS  := $(BENCH_RUNS) many_errors $(GAP_RUNS) errors_gaps_1 errors_gaps_2
SRAM7_BENCH := $(BUILD)/tb_7sram

# Release 1.2's RTL under the derivative's bench, with the many-error case
R12_TB7       := $(BUILD)/r12_tb7
R12_TB7_BENCH := $(BUILD)/tb_1_2_tb7

$(R12_TB7)/design.json: $(R12_SOURCES) $(call stamp,sram7/tb.patch $(sort $(wildcard sram7/cases/*/*)))
	python3 scripts/eco_copy.py --out $(R12_TB7) --add sram7/cases/many_errors=tests/cases/many_errors \
	  $(ECO_PATCHES) sram7/tb.patch

# Bench settings of a copy: its folder, the bench folder, for a traced run
# any third argument, and the runs, the derivative's unless a fourth argument
# lists them. Every run reads the cases of its own copy, and a traced run
# writes its port trace into its log.
copy_bench = BENCH_RTL='$$(sort $$(wildcard $(1)/rtl/psu*.sv))' \
             BENCH_MODELS='$$(sort $$(wildcard $(1)/tb/models/*.sv))' \
             BENCH_FILES='$(1)/tb/psu_tb_pkg.sv $(1)/tb/psu_tb.sv' BENCH_DIR=$(2) BENCH_RUNS='$(or $(4),$(SRAM7_RUNS))' \
             $(foreach run,$(or $(4),$(SRAM7_RUNS)),BENCH_ARGS_$(run)='$(BENCH_ARGS_$(run)) +case_root=$(1)/tests/cases/$(if $(3), +trace)')

# Prints the first failing line of a run's log
first_failure = grep -m 1 -e 'Assertion failed' -e 'BENCH FAIL' -e '%Error' $(1)

# Traced run $(1) on a reference copy $(2) and on a copy $(4), with bench
# folders $(3) and $(5) and the copies' run list $(6) if not the
# derivative's, then the comparison of the two port traces, which runs even
# when a bench run fails. A recipe line that calls it starts with +, because
# make does not see the $(MAKE) inside it and would otherwise leave it out
# of make -n and of the job server.
trace_compare = rm -f $(3)/logs/$(1).log $(5)/logs/$(1).log; \
  status=0; \
  $(MAKE) --no-print-directory bench-run RUN=$(1) $(call copy_bench,$(2),$(3),trace,$(6)) || status=1; \
  $(MAKE) --no-print-directory bench-run RUN=$(1) $(call copy_bench,$(4),$(5),trace,$(6)) || status=1; \
  python3 scripts/port_trace.py $(3)/logs/$(1).log $(5)/logs/$(1).log || status=1; \
  exit $$status

# Passes when the comparison in log $(1) finds a port that differs on fault
# $(2), and prints the difference
fault_caught = if grep -q '^FAIL  cycle .* differs' $(1); then \
    grep -e '^FAIL' -e '^pass' $(1); \
    echo "pass  trace comparison fails on $(2)"; \
  else \
    tail -n 20 $(1); \
    echo "FAIL  trace comparison finds no port difference on $(2)"; exit 1; \
  fi

.PHONY: bench-7sram bench-7sram-run bench-1-2-many-errors trace-compare-7sram trace-compare-7sram-run \
        trace-compare-7sram-short trace-compare-7sram-fault

bench-7sram: copy-7sram
	$(MAKE) --no-print-directory bench $(call copy_bench,$(R40),$(SRAM7_BENCH))

bench-7sram-run: copy-7sram
	$(MAKE) --no-print-directory bench-run RUN=$(RUN) $(call copy_bench,$(R40),$(SRAM7_BENCH))

# Release 1.2 lets preparation's cross load meet the engine's write of a
# later slot in the same macro, so this run fails on it and is kept as a
# listed miss of releases 1.0 to 3.0
bench-1-2-many-errors: $(R12_TB7)/design.json
	$(MAKE) --no-print-directory bench-run RUN=many_errors $(call copy_bench,$(R12_TB7),$(R12_TB7_BENCH)) \
	  || { $(call first_failure,$(R12_TB7_BENCH)/logs/many_errors.log); exit 1; }

# Every output port in every cycle of release 1.2 and of the derivative on
# the same stimulus: each run that release 1.2 passes, and the gap runs
TRACE_RUNS      := $(BENCH_RUNS) $(GAP_RUNS)
TRACE_SHORT_RUN := gaps_1
TRACE_DIR       := $(BUILD)/trace_7sram

trace-compare-7sram: copy-7sram $(R12_TB7)/design.json
	@status=0; for run in $(TRACE_RUNS); do \
	  $(MAKE) --no-print-directory trace-compare-7sram-run RUN=$$run || status=1; \
	done; exit $$status

trace-compare-7sram-short: copy-7sram $(R12_TB7)/design.json
	$(MAKE) --no-print-directory trace-compare-7sram-run RUN=$(TRACE_SHORT_RUN)

# One run on both copies, then the comparison, which runs even when a bench
# run fails. TRACE_COPY and TRACE_BENCH name the copy compared with 1.2.
TRACE_COPY  ?= $(R40)
TRACE_BENCH ?= $(BUILD)/tb_7sram_trace
R12_TRACE   := $(BUILD)/tb_1_2_trace

trace-compare-7sram-run: copy-7sram $(R12_TB7)/design.json
	@+$(call trace_compare,$(RUN),$(R12_TB7),$(R12_TRACE),$(TRACE_COPY),$(TRACE_BENCH))

# Planted fault: the derivative's copy with its cross load started one cycle
# late, made afresh each time. The target passes only when the comparison
# finds a port that differs, and prints the difference.
SRAM7_FAULT := sram7/faults/cross_load_delay.patch
R40_FAULT   := $(BUILD)/r40_fault

trace-compare-7sram-fault: copy-7sram $(R12_TB7)/design.json
	$(call sram7_copy,$(R40_FAULT),$(SRAM7_FAULT))
	@mkdir -p $(TRACE_DIR)
	@$(MAKE) --no-print-directory trace-compare-7sram-run RUN=$(TRACE_SHORT_RUN) TRACE_COPY=$(R40_FAULT) \
	  TRACE_BENCH=$(BUILD)/tb_7sram_fault > $(TRACE_DIR)/fault.log 2>&1; \
	$(call fault_caught,$(TRACE_DIR)/fault.log,$(SRAM7_FAULT))

# Synthesis and layout: release 1.1's stages and floorplan script on the
# derivative's constraints and settings, in folders of its own
SRAM7_SETTINGS   := flow/sram7.tcl
SRAM7_SDC        := constraints/psu_7sram_
SRAM7_SHARED_SDC := $(SRAM7_SDC)common.sdc $(SRAM7_SDC)budgets.sdc
SRAM7_SYNTH      := $(BUILD)/synth_7sram
SRAM7_PNR        := $(BUILD)/pnr_7sram

.PHONY: synth-7sram floorplan-7sram place-7sram cts-7sram global-route-7sram layout-7sram views-7sram \
        compare-views-7sram pnr-images-7sram

SRAM7_MAKE = $(MAKE) --no-print-directory RTL='$$(sort $$(wildcard $(R40)/rtl/*.sv))' MACROS='$(SRAM7_MACROS)' \
             SYNTH_DIR=$(SRAM7_SYNTH) SYNTH_SDC=$(SRAM7_SDC)func.sdc SHARED_SDC='$(SRAM7_SHARED_SDC)' \
             PNR_DIR=$(SRAM7_PNR) PNR_NETLIST=$(SRAM7_SYNTH)/psu.v PNR_SDC=$(SRAM7_SDC)flow.sdc \
             PNR_SETTINGS=$(SRAM7_SETTINGS) VIEW_SDC_PREFIX=$(SRAM7_SDC)

synth-7sram: copy-7sram
	$(SRAM7_MAKE) synth

floorplan-7sram place-7sram cts-7sram global-route-7sram: %-7sram: copy-7sram
	$(SRAM7_MAKE) $*

layout-7sram: copy-7sram
	$(SRAM7_MAKE) eco

views-7sram: copy-7sram
	$(SRAM7_MAKE) views

pnr-images-7sram: copy-7sram
	$(SRAM7_MAKE) pnr-images

# The derivative's timing models against its routed block, on the extraction
# of its last whole sign-off run
compare-views-7sram: copy-7sram
	$(SRAM7_MAKE) compare-views COMPARE_SPEF=$(BUILD)/signoff/psu_7sram/parasitics/FF.spef

# ============================================================================
# Release 1.3: the erratum of release 1.2 fixed in metal
# ============================================================================

# Release 1.2's copy with the derivative's bench, the fix of the cross load
# and the bench patch of release 1.3, with the many-error case and the
# directed case of loads that meet engine writes. Its design description
# keeps the derivative's twelve sign-off runs.
R13_BENCH_PATCHES := sram7/tb.patch eco/tb_1_3.patch
R13_ADDED         := sram7/cases/many_errors=tests/cases/many_errors eco/cases/meetings=tests/cases/meetings
R13_CASES         := $(sort $(wildcard sram7/cases/many_errors/* eco/cases/meetings/*))
R13               := $(BUILD)/r13
R13_SOURCES       := $(R12_SOURCES) $(call stamp,$(R13_BENCH_PATCHES) eco/rtl_1_3.patch $(R13_CASES))

# The reference copy is release 1.2 with release 1.3's ID and the same bench,
# so that both copies run the same stimulus and read the same ID
R13_REFERENCE         := $(BUILD)/r13_reference
R13_REFERENCE_SOURCES := $(R12_SOURCES) $(call stamp,$(R13_BENCH_PATCHES) eco/id_1_3.patch $(R13_CASES))

.PHONY: copy-1-3 copy-1-3-reference

copy-1-3: $(R13)/design.json

copy-1-3-reference: $(R13_REFERENCE)/design.json

# A copy of release 1.3's kind into folder $(1), with the RTL patches $(2)
r13_copy = python3 scripts/eco_copy.py --out $(1) $(addprefix --add ,$(R13_ADDED)) \
  --bench-runs '$(SRAM7_SIGNOFF_RUNS)' $(ECO_PATCHES) sram7/tb.patch $(2) eco/tb_1_3.patch

$(R13)/design.json: $(R13_SOURCES)
	$(call r13_copy,$(R13),eco/rtl_1_3.patch)

$(R13_REFERENCE)/design.json: $(R13_REFERENCE_SOURCES)
	$(call r13_copy,$(R13_REFERENCE),eco/id_1_3.patch)

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------

# The derivative's runs and the directed case of meetings
BENCH_ARGS_meetings := +test=meetings

R13_RUNS  := $(SRAM7_RUNS) meetings
R13_BENCH := $(BUILD)/tb_1_3

.PHONY: bench-1-3 bench-1-3-run bench-1-3-many-errors

bench-1-3: copy-1-3
	$(MAKE) --no-print-directory bench $(call copy_bench,$(R13),$(R13_BENCH),,$(R13_RUNS))

bench-1-3-run: copy-1-3
	$(MAKE) --no-print-directory bench-run RUN=$(RUN) $(call copy_bench,$(R13),$(R13_BENCH),,$(R13_RUNS))

bench-1-3-many-errors: copy-1-3
	$(MAKE) --no-print-directory bench-run RUN=many_errors $(call copy_bench,$(R13),$(R13_BENCH)) \
	  || { $(call first_failure,$(R13_BENCH)/logs/many_errors.log); exit 1; }

# One run on the copy as it stands, which a planted fault may have changed
.PHONY: bench-1-3-as-is
bench-1-3-as-is:
	$(MAKE) --no-print-directory bench-run RUN=$(RUN) $(call copy_bench,$(R13),$(BUILD)/tb_1_3_as_is,,$(R13_RUNS)) \
	  || { $(call first_failure,$(BUILD)/tb_1_3_as_is/logs/$(RUN).log); exit 1; }

# ----------------------------------------------------------------------------
# Port traces
# ----------------------------------------------------------------------------

# Release 1.3 against the reference copy on each run that release 1.2
# passes, and against the derivative on the many-error case and its gap
# runs, where release 1.2 is wrong. None of the three reads the ID, which
# differs between releases 1.3 and 4.0. The derivative's traced runs share
# the bench folder of its comparison with release 1.2.
R13_TRACE           := $(BUILD)/tb_1_3_trace
R13_REFERENCE_TRACE := $(BUILD)/tb_1_3_reference_trace
R40_TRACE           := $(BUILD)/tb_7sram_trace
R13_R40_RUNS        := many_errors errors_gaps_1 errors_gaps_2
R13_R40_SHORT_RUN   := many_errors
R13_TRACE_DIR       := $(BUILD)/trace_1_3

.PHONY: trace-compare-1-3 trace-compare-1-3-run trace-compare-1-3-short trace-compare-1-3-fault \
        trace-compare-1-3-4-0 trace-compare-1-3-4-0-run trace-compare-1-3-4-0-short trace-compare-1-3-4-0-fault

trace-compare-1-3: copy-1-3 copy-1-3-reference
	@status=0; for run in $(TRACE_RUNS); do \
	  $(MAKE) --no-print-directory trace-compare-1-3-run RUN=$$run || status=1; \
	done; exit $$status

trace-compare-1-3-short: copy-1-3 copy-1-3-reference
	$(MAKE) --no-print-directory trace-compare-1-3-run RUN=$(TRACE_SHORT_RUN)

# R13_COPY and R13_COPY_TRACE name the copy compared and its bench folder
R13_COPY       ?= $(R13)
R13_COPY_TRACE ?= $(R13_TRACE)

trace-compare-1-3-run: copy-1-3 copy-1-3-reference
	@+$(call trace_compare,$(RUN),$(R13_REFERENCE),$(R13_REFERENCE_TRACE),$(R13_COPY),$(R13_COPY_TRACE))

trace-compare-1-3-4-0: copy-1-3 copy-7sram
	@status=0; for run in $(R13_R40_RUNS); do \
	  $(MAKE) --no-print-directory trace-compare-1-3-4-0-run RUN=$$run || status=1; \
	done; exit $$status

trace-compare-1-3-4-0-short: copy-1-3 copy-7sram
	$(MAKE) --no-print-directory trace-compare-1-3-4-0-run RUN=$(R13_R40_SHORT_RUN)

trace-compare-1-3-4-0-run: copy-1-3 copy-7sram
	@+$(call trace_compare,$(RUN),$(R40),$(R40_TRACE),$(R13_COPY),$(R13_COPY_TRACE))

# Planted fault of the comparison with release 1.2: release 1.3's copy with
# its cross load started one cycle late, made afresh each time
R13_FAULT      := eco/faults/cross_load_delay.patch
R13_FAULT_COPY := $(BUILD)/r13_fault

trace-compare-1-3-fault: copy-1-3-reference
	$(call r13_copy,$(R13_FAULT_COPY),eco/rtl_1_3.patch $(R13_FAULT))
	@mkdir -p $(R13_TRACE_DIR)
	@$(MAKE) --no-print-directory trace-compare-1-3-run RUN=$(TRACE_SHORT_RUN) R13_COPY=$(R13_FAULT_COPY) \
	  R13_COPY_TRACE=$(BUILD)/tb_1_3_fault > $(R13_TRACE_DIR)/fault.log 2>&1; \
	$(call fault_caught,$(R13_TRACE_DIR)/fault.log,$(R13_FAULT))

# Planted fault of the comparison with the derivative: the fix left out,
# that is the reference copy, on the many-error case. Assertions must not
# stop the runs, because the fault shows at the ports only in the wrong
# result of slot 92, after the cross-store assertion has fired. Both traces
# must reach their end lines, so that a run cut short never counts.
trace-compare-1-3-4-0-fault: copy-1-3-reference copy-7sram
	@mkdir -p $(R13_TRACE_DIR)
	@$(MAKE) --no-print-directory trace-compare-1-3-4-0-run RUN=$(R13_R40_SHORT_RUN) BENCH_ASSERTION_STOP=no \
	  R13_COPY=$(R13_REFERENCE) R13_COPY_TRACE=$(R13_REFERENCE_TRACE) > $(R13_TRACE_DIR)/fault_4_0.log 2>&1; \
	for folder in $(R40_TRACE) $(R13_REFERENCE_TRACE); do \
	  grep -q '^TRACE # end' $$folder/logs/$(R13_R40_SHORT_RUN).log \
	    || { echo "FAIL  $$folder/logs/$(R13_R40_SHORT_RUN).log was cut short"; exit 1; }; \
	done; \
	$(call fault_caught,$(R13_TRACE_DIR)/fault_4_0.log,the reference copy without the fix)

# ============================================================================
# Releases 1.4, 2.1, 3.1 and 4.1: copies and bench
# ============================================================================

# The mends of eco/rtl_1_4.patch on release 1.3's copy, which releases 1.4,
# 2.1 and 3.1 carry, and on release 4.0's copy for release 4.1. Both read
# the ID 0x50535504 and take release 1.3's bench with the runs of the
# mends. The reference copy is release 1.3 with the new ID and the same
# bench, on which each run of the mends must fail.
R14_BENCH_PATCHES := $(R13_BENCH_PATCHES) eco/tb_1_4.patch
R14_CASE_NAMES    := tail_sounding clear_at_done
R14_ADDED         := $(R13_ADDED) $(foreach name,$(R14_CASE_NAMES),eco/cases/$(name)=tests/cases/$(name))
R14_CASES         := $(R13_CASES) $(sort $(foreach name,$(R14_CASE_NAMES),$(wildcard eco/cases/$(name)/*)))
R14               := $(BUILD)/r14
R14_REFERENCE     := $(BUILD)/r14_reference
R41               := $(BUILD)/r41
R14_SOURCES       := $(R13_SOURCES) $(call stamp,eco/tb_1_4.patch eco/rtl_1_4.patch eco/id_1_4.patch $(R14_CASES))
R14_REFERENCE_SOURCES := $(R13_SOURCES) $(call stamp,eco/tb_1_4.patch eco/id_1_4.patch $(R14_CASES))
R41_SOURCES       := $(R40_SOURCES) $(call stamp,eco/tb_1_3.patch eco/tb_1_4.patch eco/rtl_1_4.patch \
                       sram7/id_4_1.patch $(R14_CASES))

.PHONY: copy-1-4 copy-1-4-reference copy-4-1

copy-1-4: $(R14)/design.json

copy-1-4-reference: $(R14_REFERENCE)/design.json

copy-4-1: $(R41)/design.json

$(R14)/design.json: $(R14_SOURCES)
	python3 scripts/eco_copy.py --out $(R14) $(addprefix --add ,$(R14_ADDED)) --bench-runs '$(SRAM7_SIGNOFF_RUNS)' \
	  $(ECO_PATCHES) sram7/tb.patch eco/rtl_1_3.patch eco/rtl_1_4.patch eco/id_1_4.patch eco/tb_1_3.patch eco/tb_1_4.patch

$(R14_REFERENCE)/design.json: $(R14_REFERENCE_SOURCES)
	python3 scripts/eco_copy.py --out $(R14_REFERENCE) $(addprefix --add ,$(R14_ADDED)) \
	  --bench-runs '$(SRAM7_SIGNOFF_RUNS)' \
	  $(ECO_PATCHES) sram7/tb.patch eco/rtl_1_3.patch eco/id_1_4.patch eco/tb_1_3.patch eco/tb_1_4.patch

# Its bench reads release 1.4's case folder unless told otherwise
R41_SIGNOFF_RUNS := $(subst ;, +case_root=$(R41)/tests/cases/;,$(SRAM7_SIGNOFF_RUNS)) +case_root=$(R41)/tests/cases/

$(R41)/design.json: $(R41_SOURCES)
	$(call sram7_copy,$(R41),eco/rtl_1_4.patch sram7/id_4_1.patch eco/tb_1_3.patch eco/tb_1_4.patch) \
	  $(addprefix --add ,$(filter eco/%,$(R14_ADDED))) --bench-runs '$(R41_SIGNOFF_RUNS)'

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------

# Input A: error slots, then a sounding and a batch after gaps of 0 to 200
# cycles. Input B: two batches of 120, the second as soon as the first ends.
# A clear of done in the cycle after the last result's write, and a beat
# pressing in at the edge at which the core takes reset, in functional and
# in scan mode.
BENCH_ARGS_tail_sounding   := +test=tail_sounding
BENCH_ARGS_tail_batch      := +test=tail_batch
BENCH_ARGS_clear_at_done   := +test=clear_at_done
BENCH_ARGS_reset_edge      := +test=reset_edge
BENCH_ARGS_reset_edge_scan := +test=reset_edge_scan

R14_MEND_RUNS := tail_sounding tail_batch clear_at_done reset_edge reset_edge_scan
R14_RUNS      := $(R13_RUNS) $(R14_MEND_RUNS)
R14_BENCH     := $(BUILD)/tb_1_4
R41_BENCH     := $(BUILD)/tb_4_1
R14_REFERENCE_BENCH := $(BUILD)/tb_1_4_reference

.PHONY: bench-1-4 bench-1-4-run bench-4-1 bench-4-1-run bench-1-4-reference

bench-1-4: copy-1-4
	$(MAKE) --no-print-directory bench $(call copy_bench,$(R14),$(R14_BENCH),,$(R14_RUNS))

bench-1-4-run: copy-1-4
	$(MAKE) --no-print-directory bench-run RUN=$(RUN) $(call copy_bench,$(R14),$(R14_BENCH),,$(R14_RUNS))

bench-4-1: copy-4-1
	$(MAKE) --no-print-directory bench $(call copy_bench,$(R41),$(R41_BENCH),,$(R14_RUNS))

bench-4-1-run: copy-4-1
	$(MAKE) --no-print-directory bench-run RUN=$(RUN) $(call copy_bench,$(R41),$(R41_BENCH),,$(R14_RUNS))

# Releases 1.4 and 4.1 carry one function and one ID, so their ports must
# agree in every cycle of every run of the bench
R14_TRACE := $(BUILD)/tb_1_4_trace
R41_TRACE := $(BUILD)/tb_4_1_trace

R14_R41_SHORT_RUNS := tail_sounding meetings

.PHONY: trace-compare-1-4-4-1 trace-compare-1-4-4-1-short trace-compare-1-4-4-1-run

trace-compare-1-4-4-1-short: copy-1-4 copy-4-1
	@status=0; for run in $(R14_R41_SHORT_RUNS); do \
	  $(MAKE) --no-print-directory trace-compare-1-4-4-1-run RUN=$$run || status=1; \
	done; exit $$status

trace-compare-1-4-4-1: copy-1-4 copy-4-1
	@status=0; for run in $(R14_RUNS); do \
	  $(MAKE) --no-print-directory trace-compare-1-4-4-1-run RUN=$$run || status=1; \
	done; exit $$status

trace-compare-1-4-4-1-run: copy-1-4 copy-4-1
	@+$(call trace_compare,$(RUN),$(R14),$(R14_TRACE),$(R41),$(R41_TRACE),$(R14_RUNS))

# One run on a copy as it stands, which a planted fault may have changed
.PHONY: bench-1-4-as-is bench-4-1-as-is
bench-1-4-as-is:
	$(MAKE) --no-print-directory bench-run RUN=$(RUN) $(call copy_bench,$(R14),$(BUILD)/tb_1_4_as_is,,$(R14_RUNS)) \
	  || { $(call first_failure,$(BUILD)/tb_1_4_as_is/logs/$(RUN).log); exit 1; }

bench-4-1-as-is:
	$(MAKE) --no-print-directory bench-run RUN=$(RUN) $(call copy_bench,$(R41),$(BUILD)/tb_4_1_as_is,,$(R14_RUNS)) \
	  || { $(call first_failure,$(BUILD)/tb_4_1_as_is/logs/$(RUN).log); exit 1; }

# Each run of the mends on release 1.3's RTL must fail, and a failure
# counts only when the run reached a verdict or an assertion of the design
# fired. The bench is built first, so that a broken build fails the target
# instead of passing as five failures.
R14_REFERENCE_FAILURE = grep -m 1 -e 'BENCH FAIL' -e 'Assertion failed' $(1)

bench-1-4-reference: copy-1-4-reference
	@$(MAKE) --no-print-directory bench-build $(call copy_bench,$(R14_REFERENCE),$(R14_REFERENCE_BENCH),,$(R14_RUNS)) \
	  || { echo "FAIL  the bench does not build on release 1.3's RTL"; exit 1; }
	@status=0; for run in $(R14_MEND_RUNS); do \
	  log=$(R14_REFERENCE_BENCH)/logs/$$run.log; rm -f $$log; \
	  if $(MAKE) --no-print-directory bench-run RUN=$$run \
	       $(call copy_bench,$(R14_REFERENCE),$(R14_REFERENCE_BENCH),,$(R14_RUNS)) > /dev/null 2>&1; then \
	    echo "FAIL  $$run passes on release 1.3's RTL"; status=1; \
	  elif [ -f $$log ] && $(call R14_REFERENCE_FAILURE,$$log) > /dev/null; then \
	    echo "pass  $$run fails on release 1.3's RTL: $$($(call R14_REFERENCE_FAILURE,$$log))"; \
	  else \
	    echo "FAIL  $$run did not reach a verdict on release 1.3's RTL"; status=1; \
	  fi; \
	done; exit $$status

# ----------------------------------------------------------------------------
# Pictures of the current changes
# ----------------------------------------------------------------------------

# The changed nets of each change, drawn in the make of its release, and
# their copies for the run record
.PHONY: eco-images eco-image-1-4 eco-image-2-1 eco-image-3-1 eco-image-4-1 run-pictures-changes

eco-images: eco-image-1-4 eco-image-2-1 eco-image-3-1 eco-image-4-1

eco-image-1-4: $(ECO14_DIR)/$(ECO14_STAGE)_changed.png

eco-image-2-1: eco-copy
	$(G1_MAKE) $(ECO21_DIR)/$(ECO21_STAGE)_changed.png

eco-image-3-1: eco-copy
	$(TALL_MAKE) $(ECO31_DIR)/$(ECO31_STAGE)_changed.png

eco-image-4-1: copy-7sram
	$(SRAM7_MAKE) $(ECO41_DIR)/$(ECO41_STAGE)_changed.png

run-pictures-changes: eco-images
	for stage in psu_1_4:$(ECO14_DIR) psu_2_1:$(ECO21_DIR) psu_3_1:$(ECO31_DIR) psu_4_1:$(ECO41_DIR); do \
	  convert $${stage#*:}/$${stage%%:*}_changed.png -resize 420x -colors 256 PNG8:runs/$${stage%%:*}_changed.png || exit 1; \
	done

# ----------------------------------------------------------------------------
# Metal changes of the derivatives
# ----------------------------------------------------------------------------

# Each derivative's change runs on its final layout with its own folders and
# settings, so its stages are made in the derivative's make
.PHONY: eco-2-1 eco-3-1 eco-4-1 views-2-1 views-3-1 views-4-1

eco-2-1: eco-copy
	$(G1_MAKE) eco-2-1-stages

eco-3-1: eco-copy
	$(TALL_MAKE) eco-3-1-stages

eco-4-1: copy-7sram
	$(SRAM7_MAKE) eco-4-1-stages

views-2-1: eco-copy
	$(G1_MAKE) $(ECO21_DIR)/views/psu_fast.lib $(ECO21_DIR)/views/psu_shift.sdc $(ECO21_DIR)/views/psu.lef

views-3-1: eco-copy
	$(TALL_MAKE) $(ECO31_DIR)/views/psu_fast.lib $(ECO31_DIR)/views/psu_shift.sdc $(ECO31_DIR)/views/psu.lef

views-4-1: copy-7sram
	$(SRAM7_MAKE) $(ECO41_DIR)/views/psu_fast.lib $(ECO41_DIR)/views/psu_shift.sdc $(ECO41_DIR)/views/psu.lef

# ============================================================================
# Sign-off
# ============================================================================

# The whole build to GDS and hand-off views, the sign-off command, then the
# project's own checks of what the command does not measure, for the current
# releases: 1.4, 2.1, 3.1 and 4.1, each a metal change on the final layout
# of the release that it mends. Every earlier layout is rebuilt as the start
# of a change, and each change's start stage stops unless that layout keeps
# the final DEF hash of its record (1.1 F9, 1.2 F11, 1.3 F15, 2.0 F12, 3.0
# F13, 4.0 F14). The earlier releases' own sign-offs run at their commits.
# A failed build leaves nothing to sign off, so its sign-off is skipped and
# the target fails. SIGNOFF_ARGS (such as --record) reaches every release.
SIGNOFF_ARGS ?=

.PHONY: signoff-1-4 signoff-2-1 signoff-3-1 signoff-4-1

signoff:
	@status=0; \
	for release in 1-4 2-1 3-1 4-1; do \
	  $(MAKE) signoff-$$release || status=1; \
	done; \
	exit $$status

signoff-1-4:
	@if $(MAKE) eco views && $(MAKE) eco-1-4 views-1-4 synth-1-4 copy-1-4; then \
	  status=0; \
	  signoff run signoff/psu_eco3.toml $(SIGNOFF_ARGS) || status=1; \
	  $(MAKE) own-checks-1-4 || status=1; \
	  exit $$status; \
	else \
	  echo "FAIL  release 1.4 build, so it is not signed off"; exit 1; \
	fi

signoff-2-1:
	@if $(MAKE) layout-1g views-1g && $(MAKE) eco-2-1 views-2-1 synth-2-1 design-2-1; then \
	  status=0; \
	  signoff run signoff/psu_1g_eco.toml $(SIGNOFF_ARGS) || status=1; \
	  $(MAKE) own-checks-2-1 || status=1; \
	  exit $$status; \
	else \
	  echo "FAIL  release 2.1 build, so it is not signed off"; exit 1; \
	fi

signoff-3-1:
	@if $(MAKE) layout-tall views-tall && $(MAKE) eco-3-1 views-3-1 synth-1-4 copy-1-4; then \
	  status=0; \
	  signoff run signoff/psu_tall_eco.toml $(SIGNOFF_ARGS) || status=1; \
	  $(MAKE) own-checks-3-1 || status=1; \
	  exit $$status; \
	else \
	  echo "FAIL  release 3.1 build, so it is not signed off"; exit 1; \
	fi

signoff-4-1:
	@if $(MAKE) layout-7sram views-7sram && $(MAKE) eco-4-1 views-4-1 synth-4-1 copy-4-1; then \
	  status=0; \
	  signoff run signoff/psu_7sram_eco.toml $(SIGNOFF_ARGS) || status=1; \
	  $(MAKE) own-checks-4-1 || status=1; \
	  exit $$status; \
	else \
	  echo "FAIL  release 4.1 build, so it is not signed off"; exit 1; \
	fi

# A built layout against the hash that a run record gives for it. The
# arguments are the file, the record and the record's label.
check_hash = python3 scripts/check_hash.py $(1) $(2) '$(3)'

# The placements of releases 1.1, 2.0, 3.0 and 4.0, which CI builds, and
# the final layouts of releases 1.2, 2.0, 3.0 and 4.0. Like the own checks,
# these read a layout already built.
.PHONY: check-place-1-1 check-final-1-2 check-place-2-0 check-final-2-0 check-place-3-0 check-final-3-0 \
        check-place-4-0 check-final-4-0
check-place-1-1:
	@$(call check_hash,$(BUILD)/pnr/4_place.def,runs/f9_release_1_1.rst,placed DEF)

check-final-1-2:
	@$(call check_hash,$(BUILD)/eco/psu_1_2.def,runs/f11_release_1_2.rst,final DEF)

check-place-2-0:
	@$(call check_hash,$(G1_PNR)/4_place.def,runs/f12_release_2_0.rst,placed DEF)

check-final-2-0:
	@$(call check_hash,$(G1_PNR)/7_eco.def,runs/f12_release_2_0.rst,final DEF)

check-place-3-0:
	@$(call check_hash,$(TALL_PNR)/4_place.def,runs/f13_release_3_0.rst,placed DEF)

check-final-3-0:
	@$(call check_hash,$(TALL_PNR)/7_eco.def,runs/f13_release_3_0.rst,final DEF)

check-place-4-0:
	@$(call check_hash,$(SRAM7_PNR)/4_place.def,runs/f14_release_4_0.rst,placed DEF)

check-final-4-0:
	@$(call check_hash,$(SRAM7_PNR)/7_eco.def,runs/f14_release_4_0.rst,final DEF)

# Pin list of the integration notes, from the routed DEF of the run named.
# The pins have stood still since run F6, so their list keeps its run.
PIN_RUN ?= F6

.PHONY: pin-table spare-list
pin-table:
	python3 scripts/pin_table.py $(BUILD)/pnr/7_eco.def --run $(PIN_RUN) -o doc/pins.rst

# The derivative's pins, placed by its own pin script since run T1
TALL_PIN_RUN ?= T3

.PHONY: pin-table-tall
pin-table-tall:
	python3 scripts/pin_table.py $(TALL_PNR)/7_eco.def --run $(TALL_PIN_RUN) -o doc/pins_tall.rst

# Spare-cell list of the integration notes, from the routed DEF of the run
# named
SPARE_RUN ?= F9

spare-list:
	python3 scripts/spare_list.py $(BUILD)/pnr/7_eco.def --run $(SPARE_RUN) -o doc/spares.rst

# Small copies of the routed layout and the congestion map for runs/
.PHONY: run-pictures
run-pictures: pnr-images
	convert $(BUILD)/pnr/6_final_routed.png -resize 640x -colors 256 PNG8:runs/psu_layout.png
	convert $(BUILD)/pnr/5_grt_congestion.png -resize 640x -colors 256 PNG8:runs/psu_congestion.png

.PHONY: run-pictures-tall
run-pictures-tall: pnr-images-tall
	convert $(TALL_PNR)/6_final_routed.png -resize 420x -colors 256 PNG8:runs/psu_tall_layout.png
	convert $(TALL_PNR)/5_grt_congestion.png -resize 420x -colors 256 PNG8:runs/psu_tall_congestion.png

.PHONY: run-pictures-7sram
run-pictures-7sram: pnr-images-7sram
	convert $(SRAM7_PNR)/6_final_routed.png -resize 640x -colors 256 PNG8:runs/psu_7sram_layout.png
	convert $(SRAM7_PNR)/5_grt_congestion.png -resize 640x -colors 256 PNG8:runs/psu_7sram_congestion.png

# Release 1.3's changed nets over release 1.2's layout
.PHONY: run-pictures-1-3
run-pictures-1-3: eco-image-1-3
	convert $(ECO13_DIR)/$(ECO13_STAGE)_changed.png -resize 420x -colors 256 PNG8:runs/psu_1_3_changed.png

# The README must say, for each current release, what was run and what was
# not
CURRENT_RELEASES := 4.1,3.1,2.1,1.4

.PHONY: check-readme
check-readme:
	python3 scripts/check_readme.py README.rst --releases $(CURRENT_RELEASES)

# The bench's open list may hold only rows of tool faults
.PHONY: check-pending
check-pending:
	python3 scripts/check_pending.py tb/pending

# Each check runs even when an earlier one fails
own-checks:
	@status=0; \
	for check in check-pending clock-report scan-shift xcheck check-targets check-lef; do \
	  $(MAKE) --no-print-directory $$check || { echo "FAIL  $$check"; status=1; }; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Own checks of release 1.2
# ----------------------------------------------------------------------------

# The same checks on the ECO's layout, views and netlist. The chain order and
# floorplan stay release 1.1's, and the spare map adds what the change
# connects. Like the 1.1 checks, none of them builds what it reads.
CHECKS_ECO      ?= $(BUILD)/eco
CHECKS_1_2_DIR  ?= $(BUILD)/checks_1_2
CHECKS_1_2_MAP  := eco/spare_map.txt
CHECKS_1_2_ID   := $(R12)/rtl/psu_apb.sv

.PHONY: own-checks-1-2 clock-report-1-2 scan-shift-1-2 xcheck-1-2 xcheck-rtl-1-2 xcheck-netlist-1-2 \
        check-targets-1-2 check-lef-1-2

own-checks-1-2:
	@status=0; \
	for check in check-pending clock-report-1-2 scan-shift-1-2 xcheck-1-2 check-targets-1-2 check-lef-1-2; do \
	  $(MAKE) --no-print-directory $$check || { echo "FAIL  $$check"; status=1; }; \
	done; \
	exit $$status

clock-report-1-2:
	$(MAKE) --no-print-directory clock-report PNR_DIR=$(CHECKS_ECO) CLOCK_STAGE=psu_1_2

scan-shift-1-2:
	$(MAKE) --no-print-directory scan-shift SCAN_DEF=$(CHECKS_ECO)/psu_1_2.def \
	  CHECKS_SPARE_MAP=$(CHECKS_1_2_MAP) CHECKS_DIR=$(CHECKS_1_2_DIR)

# The patched RTL, and the ECO's netlist in place of a synthesized one
xcheck-1-2: xcheck-rtl-1-2 xcheck-netlist-1-2

xcheck-rtl-1-2:
	$(MAKE) --no-print-directory xcheck-rtl XCHECK_DESIGN=$(R12)/design.json \
	  XCHECK_ID_RTL=$(CHECKS_1_2_ID) CHECKS_DIR=$(CHECKS_1_2_DIR)

xcheck-netlist-1-2:
	$(MAKE) --no-print-directory xcheck-synth XCHECK_NETLIST=$(CHECKS_ECO)/psu_1_2.v \
	  XCHECK_ID_RTL=$(CHECKS_1_2_ID) CHECKS_DIR=$(CHECKS_1_2_DIR)

check-targets-1-2:
	$(MAKE) --no-print-directory check-targets TARGETS_DEF=$(CHECKS_ECO)/psu_1_2.def \
	  TARGETS_SYNTH=$(R12_SYNTH)/psu.v CLOCK_REPORT=$(CHECKS_ECO)/reports/psu_1_2_clock_report.txt \
	  CHECKS_SPARE_MAP=$(CHECKS_1_2_MAP)

check-lef-1-2:
	python3 scripts/check_lef.py $(CHECKS_ECO)/views/psu.lef --def $(CHECKS_ECO)/psu_1_2.def

# ----------------------------------------------------------------------------
# Release 1.3: layout and own checks
# ----------------------------------------------------------------------------

# The change of eco/rtl_1_3.patch, made in metal on release 1.2's free
# spare cells by the stages of release 1.2 with the map
# eco/spare_map_1_3.txt. Its synthesis gives the sign-off's equivalence a
# netlist of the patched RTL, and the own checks of release 1.2 read its
# layout, views and netlist. The chains keep release 1.2's spare flop, so the
# scan shift reads release 1.2's map, and the spare check reads 1.3's
# against release 1.2's layout.
R13_SYNTH      := $(BUILD)/synth_1_3
CHECKS_ECO13   ?= $(BUILD)/eco13
CHECKS_1_3_DIR ?= $(BUILD)/checks_1_3
CHECKS_1_3_ID  := $(R13)/rtl/psu_apb.sv

.PHONY: synth-1-3 own-checks-1-3 clock-report-1-3 scan-shift-1-3 xcheck-1-3 xcheck-rtl-1-3 xcheck-netlist-1-3 \
        check-targets-1-3 check-lef-1-3 check-floorplan-1-3 check-pins-1-3

synth-1-3: copy-1-3
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(R13_SYNTH) RTL='$$(sort $$(wildcard $(R13)/rtl/*.sv))'

own-checks-1-3:
	@status=0; \
	for check in check-pending clock-report-1-3 scan-shift-1-3 xcheck-1-3 check-targets-1-3 check-lef-1-3 \
	             check-floorplan-1-3 check-pins-1-3; do \
	  $(MAKE) --no-print-directory $$check || { echo "FAIL  $$check"; status=1; }; \
	done; \
	exit $$status

clock-report-1-3:
	$(MAKE) --no-print-directory clock-report PNR_DIR=$(CHECKS_ECO13) CLOCK_STAGE=psu_1_3

scan-shift-1-3:
	$(MAKE) --no-print-directory scan-shift SCAN_DEF=$(CHECKS_ECO13)/psu_1_3.def \
	  CHECKS_SPARE_MAP=$(CHECKS_1_2_MAP) CHECKS_DIR=$(CHECKS_1_3_DIR)

xcheck-1-3: xcheck-rtl-1-3 xcheck-netlist-1-3

xcheck-rtl-1-3:
	$(MAKE) --no-print-directory xcheck-rtl XCHECK_DESIGN=$(R13)/design.json \
	  XCHECK_ID_RTL=$(CHECKS_1_3_ID) CHECKS_DIR=$(CHECKS_1_3_DIR)

xcheck-netlist-1-3:
	$(MAKE) --no-print-directory xcheck-synth XCHECK_NETLIST=$(CHECKS_ECO13)/psu_1_3.v \
	  XCHECK_ID_RTL=$(CHECKS_1_3_ID) CHECKS_DIR=$(CHECKS_1_3_DIR)

# The project's equivalence job on the layout netlists of releases 1.2 and
# 1.3 against their patched RTL, without synthesis hints, as CI runs it on
# release 1.1's placed netlist. equivalence-1-3-reference runs release 1.3's
# netlist against the reference copy, release 1.2 with 1.3's ID, which lacks
# the fix, so it must not pass. Neither is part of make signoff.
.PHONY: equivalence-1-2 equivalence-1-3 equivalence-1-3-reference

equivalence-1-2: eco-1-2 eco-copy
	$(MAKE) --no-print-directory equivalence EQ_NETLIST=$(CHECKS_ECO)/psu_1_2.v EQ_HINTS= \
	  RTL='$$(sort $$(wildcard $(R12)/rtl/*.sv))'

equivalence-1-3: eco-1-3 copy-1-3
	$(MAKE) --no-print-directory equivalence EQ_NETLIST=$(CHECKS_ECO13)/psu_1_3.v EQ_HINTS= \
	  RTL='$$(sort $$(wildcard $(R13)/rtl/*.sv))'

equivalence-1-3-reference: eco-1-3 copy-1-3-reference
	$(MAKE) --no-print-directory equivalence EQ_NETLIST=$(CHECKS_ECO13)/psu_1_3.v EQ_HINTS= \
	  EQ_DIR=$(BUILD_DIR)/synth/equivalence_1_3_reference RTL='$$(sort $$(wildcard $(R13_REFERENCE)/rtl/*.sv))'

check-targets-1-3:
	$(MAKE) --no-print-directory check-targets TARGETS_DEF=$(CHECKS_ECO13)/psu_1_3.def \
	  TARGETS_SYNTH=$(R13_SYNTH)/psu.v CLOCK_REPORT=$(CHECKS_ECO13)/reports/psu_1_3_clock_report.txt \
	  CHECKS_SPARE_MAP=eco/spare_map_1_3.txt SPARE_START=$(CHECKS_ECO)/psu_1_2.def

check-lef-1-3:
	python3 scripts/check_lef.py $(CHECKS_ECO13)/views/psu.lef --def $(CHECKS_ECO13)/psu_1_3.def

# Release 1.1's floorplan and pin list, which neither change moves
check-floorplan-1-3:
	$(MAKE) --no-print-directory check-floorplan CHECK_DEF=$(CHECKS_ECO13)/psu_1_3.def CHECK_STAGE=7_eco \
	  CHECK_SPARE_MAP=$(CHECKS_1_2_MAP)

check-pins-1-3:
	python3 scripts/check_pins.py $(CHECKS_ECO13)/psu_1_3.def --table doc/pins.rst

# ----------------------------------------------------------------------------
# Release 1.4: layout and own checks
# ----------------------------------------------------------------------------

# The mends of eco/rtl_1_4.patch, made in metal on release 1.3's free spare
# cells by the same stages with the map eco/spare_map_1_4.txt. The own
# checks are release 1.3's on release 1.4's layout, views and netlist, and
# the spare check reads 1.4's map against release 1.3's layout.
R14_SYNTH      := $(BUILD)/synth_1_4
CHECKS_ECO14   ?= $(BUILD)/eco14
CHECKS_1_4_DIR ?= $(BUILD)/checks_1_4
CHECKS_1_4_ID  := $(R14)/rtl/psu_apb.sv

.PHONY: synth-1-4 views-1-4 own-checks-1-4 clock-report-1-4 scan-shift-1-4 xcheck-1-4 xcheck-rtl-1-4 \
        xcheck-netlist-1-4 check-targets-1-4 check-lef-1-4 check-floorplan-1-4 check-pins-1-4 equivalence-1-4

synth-1-4: copy-1-4
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(R14_SYNTH) RTL='$$(sort $$(wildcard $(R14)/rtl/*.sv))'

views-1-4: $(ECO14_DIR)/views/psu_fast.lib $(ECO14_DIR)/views/psu_shift.sdc $(ECO14_DIR)/views/psu.lef

own-checks-1-4:
	@status=0; \
	for check in check-pending clock-report-1-4 scan-shift-1-4 xcheck-1-4 check-targets-1-4 check-lef-1-4 \
	             check-floorplan-1-4 check-pins-1-4; do \
	  $(MAKE) --no-print-directory $$check || { echo "FAIL  $$check"; status=1; }; \
	done; \
	exit $$status

clock-report-1-4:
	$(MAKE) --no-print-directory clock-report PNR_DIR=$(CHECKS_ECO14) CLOCK_STAGE=psu_1_4

scan-shift-1-4:
	$(MAKE) --no-print-directory scan-shift SCAN_DEF=$(CHECKS_ECO14)/psu_1_4.def \
	  CHECKS_SPARE_MAP=$(CHECKS_1_2_MAP) CHECKS_DIR=$(CHECKS_1_4_DIR)

xcheck-1-4: xcheck-rtl-1-4 xcheck-netlist-1-4

xcheck-rtl-1-4:
	$(MAKE) --no-print-directory xcheck-rtl XCHECK_DESIGN=$(R14)/design.json \
	  XCHECK_ID_RTL=$(CHECKS_1_4_ID) CHECKS_DIR=$(CHECKS_1_4_DIR)

xcheck-netlist-1-4:
	$(MAKE) --no-print-directory xcheck-synth XCHECK_NETLIST=$(CHECKS_ECO14)/psu_1_4.v \
	  XCHECK_ID_RTL=$(CHECKS_1_4_ID) CHECKS_DIR=$(CHECKS_1_4_DIR)

# The project's equivalence job on release 1.4's layout netlist against its
# patched RTL, without synthesis hints. It is not part of make signoff.
equivalence-1-4: eco-1-4 copy-1-4
	$(MAKE) --no-print-directory equivalence EQ_NETLIST=$(CHECKS_ECO14)/psu_1_4.v EQ_HINTS= \
	  RTL='$$(sort $$(wildcard $(R14)/rtl/*.sv))'

check-targets-1-4:
	$(MAKE) --no-print-directory check-targets TARGETS_DEF=$(CHECKS_ECO14)/psu_1_4.def \
	  TARGETS_SYNTH=$(R14_SYNTH)/psu.v CLOCK_REPORT=$(CHECKS_ECO14)/reports/psu_1_4_clock_report.txt \
	  CHECKS_SPARE_MAP=eco/spare_map_1_4.txt SPARE_START=$(CHECKS_ECO13)/psu_1_3.def

check-lef-1-4:
	python3 scripts/check_lef.py $(CHECKS_ECO14)/views/psu.lef --def $(CHECKS_ECO14)/psu_1_4.def

# Release 1.1's floorplan and pin list, which no change moves
check-floorplan-1-4:
	$(MAKE) --no-print-directory check-floorplan CHECK_DEF=$(CHECKS_ECO14)/psu_1_4.def CHECK_STAGE=7_eco \
	  CHECK_SPARE_MAP=$(CHECKS_1_2_MAP)

check-pins-1-4:
	python3 scripts/check_pins.py $(CHECKS_ECO14)/psu_1_4.def --table doc/pins.rst

# ----------------------------------------------------------------------------
# Own checks of release 2.0
# ----------------------------------------------------------------------------

# The same checks on the grade's layout, views and netlist, with the grade's
# limits given here. Like the 1.1 checks, none of them builds what it reads.
G1_CHECKS     ?= $(BUILD)/checks_1g
G1_ID_RTL     := $(R12)/rtl/psu_apb.sv
G1_NETLIST    := $(G1_PNR)/views/psu.v
G1_LIMITS     := signoff/psu_1g.limits.toml
G1_SKEW_LIMIT := 60
G1_PORT_SHARE := 0.05
G1_SLVT_LIMIT := 35

# Mean insertion is held to release 1.0's figures in release 1.1 only. The
# grade's is reported in its clock report and not bounded.
G1_TARGETS := floorplan,slvt,cells,clocks,unloaded,spares

.PHONY: own-checks-1g clock-report-1g scan-shift-1g xcheck-1g xcheck-rtl-1g xcheck-netlist-1g \
        check-targets-1g check-lef-1g check-floorplan-1g

own-checks-1g:
	@status=0; \
	for check in check-pending clock-report-1g scan-shift-1g xcheck-1g check-targets-1g check-lef-1g check-floorplan-1g; do \
	  $(MAKE) --no-print-directory $$check || { echo "FAIL  $$check"; status=1; }; \
	done; \
	exit $$status

clock-report-1g:
	$(MAKE) --no-print-directory clock-report PNR_DIR=$(G1_PNR) \
	  CLOCK_SKEW_LIMIT=$(G1_SKEW_LIMIT) CLOCK_PORT_SHARE=$(G1_PORT_SHARE)

# The DEF is named, so that a missing final stage fails instead of falling
# back to the placed one
scan-shift-1g:
	$(MAKE) --no-print-directory scan-shift CHECKS_PNR=$(G1_PNR) SCAN_DEF=$(G1_PNR)/7_eco.def \
	  CHECKS_DIR=$(G1_CHECKS)

# The four-state runs take only the file list of the design description, so
# the RTL run is that of release 1.2 whatever the grade's period. The netlist
# is the one that the views write from the final stage.
xcheck-1g: xcheck-rtl-1g xcheck-netlist-1g

xcheck-rtl-1g:
	$(MAKE) --no-print-directory xcheck-rtl XCHECK_DESIGN=$(G1_DESIGN) \
	  XCHECK_ID_RTL=$(G1_ID_RTL) CHECKS_DIR=$(G1_CHECKS)

xcheck-netlist-1g:
	$(MAKE) --no-print-directory xcheck-synth XCHECK_NETLIST=$(G1_NETLIST) \
	  XCHECK_ID_RTL=$(G1_ID_RTL) CHECKS_DIR=$(G1_CHECKS)

check-targets-1g:
	$(MAKE) --no-print-directory check-targets CHECKS_PNR=$(G1_PNR) TARGETS_SYNTH=$(G1_SYNTH)/psu.v \
	  TARGETS_LIMITS=$(G1_LIMITS) TARGETS_SLVT_LIMIT=$(G1_SLVT_LIMIT) TARGETS_ONLY=$(or $(TARGETS_ONLY),$(G1_TARGETS))

check-lef-1g:
	$(MAKE) --no-print-directory check-lef PNR_DIR=$(G1_PNR)

check-floorplan-1g:
	$(MAKE) --no-print-directory check-floorplan PNR_DIR=$(G1_PNR)

# ----------------------------------------------------------------------------
# Own checks of release 3.0
# ----------------------------------------------------------------------------

# The same checks on the derivative's layout, views and netlist. Its outline,
# pins, bands, chain count and limits come from its settings file and none
# from release 1.1's values. Like the 1.1 checks, none of them builds what it
# reads.
TALL_CHECKS  ?= $(BUILD)/checks_tall
TALL_ID_RTL  := $(R12)/rtl/psu_apb.sv
TALL_NETLIST := $(TALL_PNR)/views/psu.v
TALL_LIMITS  := signoff/psu_tall.limits.toml
TALL_LEVEL   := CHECKS_SETTINGS=$(TALL_SETTINGS)

.PHONY: own-checks-tall clock-report-tall scan-shift-tall xcheck-tall xcheck-rtl-tall xcheck-netlist-tall \
        check-targets-tall check-lef-tall check-floorplan-tall

own-checks-tall:
	@status=0; \
	for check in check-pending clock-report-tall scan-shift-tall xcheck-tall check-targets-tall check-lef-tall \
	             check-floorplan-tall; do \
	  $(MAKE) --no-print-directory $$check || { echo "FAIL  $$check"; status=1; }; \
	done; \
	exit $$status

clock-report-tall:
	$(MAKE) --no-print-directory clock-report PNR_DIR=$(TALL_PNR) $(TALL_LEVEL)

# The DEF is named, so that a missing final stage fails instead of falling
# back to the placed one
scan-shift-tall:
	$(MAKE) --no-print-directory scan-shift CHECKS_PNR=$(TALL_PNR) SCAN_DEF=$(TALL_PNR)/7_eco.def \
	  CHECKS_DIR=$(TALL_CHECKS) $(TALL_LEVEL)

# The RTL run is that of release 1.2's patched copy, and the netlist is the
# one that the views write from the final stage
xcheck-tall: xcheck-rtl-tall xcheck-netlist-tall

xcheck-rtl-tall:
	$(MAKE) --no-print-directory xcheck-rtl XCHECK_DESIGN=$(R12)/design.json \
	  XCHECK_ID_RTL=$(TALL_ID_RTL) CHECKS_DIR=$(TALL_CHECKS) $(TALL_LEVEL)

xcheck-netlist-tall:
	$(MAKE) --no-print-directory xcheck-synth XCHECK_NETLIST=$(TALL_NETLIST) \
	  XCHECK_ID_RTL=$(TALL_ID_RTL) CHECKS_DIR=$(TALL_CHECKS) $(TALL_LEVEL)

# The settings set no insertion targets, so the target check leaves mean
# insertion out and says so
check-targets-tall:
	$(MAKE) --no-print-directory check-targets CHECKS_PNR=$(TALL_PNR) TARGETS_SYNTH=$(TALL_SYNTH)/psu.v \
	  TARGETS_LIMITS=$(TALL_LIMITS) $(TALL_LEVEL)

check-lef-tall:
	$(MAKE) --no-print-directory check-lef PNR_DIR=$(TALL_PNR) $(TALL_LEVEL)

check-floorplan-tall:
	$(MAKE) --no-print-directory check-floorplan PNR_DIR=$(TALL_PNR) $(TALL_LEVEL)

# ----------------------------------------------------------------------------
# Own checks of release 4.0
# ----------------------------------------------------------------------------

# The same checks on the seven-SRAM derivative's layout, views and netlist.
# Its memories, outline, pins, bands, chain count and limits come from its
# settings file, and the simulations read the memory models of its copy. Its
# pins must stay those of the integration notes' pin list, which release 1.2
# keeps. Like the 1.1 checks, none of them builds what it reads.
SRAM7_CHECKS  ?= $(BUILD)/checks_7sram
SRAM7_ID_RTL  := $(R40)/rtl/psu_apb.sv
SRAM7_NETLIST := $(SRAM7_PNR)/views/psu.v
SRAM7_LIMITS  := signoff/psu_7sram.limits.toml
SRAM7_LEVEL   := CHECKS_SETTINGS=$(SRAM7_SETTINGS)
SRAM7_MODELS  := CHECKS_MODELS=$(R40)/tb/models

.PHONY: own-checks-7sram clock-report-7sram scan-shift-7sram xcheck-7sram xcheck-rtl-7sram xcheck-netlist-7sram \
        check-targets-7sram check-lef-7sram check-floorplan-7sram check-pins-7sram

own-checks-7sram:
	@status=0; \
	for check in check-pending clock-report-7sram scan-shift-7sram xcheck-7sram check-targets-7sram check-lef-7sram \
	             check-floorplan-7sram check-pins-7sram check-derate-7sram trace-compare-7sram-short; do \
	  $(MAKE) --no-print-directory $$check || { echo "FAIL  $$check"; status=1; }; \
	done; \
	exit $$status

clock-report-7sram:
	$(MAKE) --no-print-directory clock-report PNR_DIR=$(SRAM7_PNR) $(SRAM7_LEVEL)

# The DEF is named, so that a missing final stage fails instead of falling
# back to the placed one
scan-shift-7sram:
	$(MAKE) --no-print-directory scan-shift CHECKS_PNR=$(SRAM7_PNR) SCAN_DEF=$(SRAM7_PNR)/7_eco.def \
	  CHECKS_DIR=$(SRAM7_CHECKS) $(SRAM7_LEVEL) $(SRAM7_MODELS)

# The RTL run is that of the derivative's copy, and the netlist is the one
# that the views write from the final stage
xcheck-7sram: xcheck-rtl-7sram xcheck-netlist-7sram

xcheck-rtl-7sram:
	$(MAKE) --no-print-directory xcheck-rtl XCHECK_DESIGN=$(R40)/design.json \
	  XCHECK_ID_RTL=$(SRAM7_ID_RTL) CHECKS_DIR=$(SRAM7_CHECKS) $(SRAM7_LEVEL) $(SRAM7_MODELS)

xcheck-netlist-7sram:
	$(MAKE) --no-print-directory xcheck-synth XCHECK_NETLIST=$(SRAM7_NETLIST) \
	  XCHECK_ID_RTL=$(SRAM7_ID_RTL) CHECKS_DIR=$(SRAM7_CHECKS) $(SRAM7_LEVEL) $(SRAM7_MODELS)

check-targets-7sram:
	$(MAKE) --no-print-directory check-targets CHECKS_PNR=$(SRAM7_PNR) TARGETS_SYNTH=$(SRAM7_SYNTH)/psu.v \
	  TARGETS_LIMITS=$(SRAM7_LIMITS) $(SRAM7_LEVEL)

check-lef-7sram:
	$(MAKE) --no-print-directory check-lef PNR_DIR=$(SRAM7_PNR) $(SRAM7_LEVEL)

check-floorplan-7sram:
	$(MAKE) --no-print-directory check-floorplan PNR_DIR=$(SRAM7_PNR) $(SRAM7_LEVEL)

# Pins of the final DEF against the pin list, or against a DEF of release
# 1.2 named in PINS_REFERENCE
PINS_REFERENCE ?=

check-pins-7sram:
	python3 scripts/check_pins.py $(SRAM7_PNR)/7_eco.def \
	  $(if $(PINS_REFERENCE),--reference $(PINS_REFERENCE),--table doc/pins.rst)

# The derivative's constraints must give every macro of its netlist twice the
# library derate, the 256x256 store included. The check times each macro's
# outputs with and without the derates and reads a netlist already built: the
# synthesized one, or the views' netlist after layout.
DERATE_NETLIST ?= $(SRAM7_SYNTH)/psu.v
DERATE_SDC     ?= $(SRAM7_SDC)func.sdc

.PHONY: check-derate-7sram check-derate-views-7sram

check-derate-7sram:
	python3 scripts/check_derate.py $(DERATE_NETLIST) --sdc $(DERATE_SDC) --platform $(PLATFORM_DIR) \
	  --work $(SRAM7_CHECKS)/derate

check-derate-views-7sram:
	$(MAKE) --no-print-directory check-derate-7sram DERATE_NETLIST=$(SRAM7_PNR)/views/psu.v

# ----------------------------------------------------------------------------
# Releases 2.1, 3.1 and 4.1: synthesis, design descriptions and own checks
# ----------------------------------------------------------------------------

# Each change is the derivative's metal change with the map of its release.
# Its synthesis gives the sign-off's equivalence a netlist of the patched
# RTL on the derivative's constraints (release 3.1 runs at 900 MHz on the
# block's, so release 1.4's serves). The own checks are the derivative's, on
# the change's layout, views and netlist, and the spare check reads the
# change's map against the derivative's final layout.
R21_SYNTH   := $(BUILD)/synth_2_1
R41_SYNTH   := $(BUILD)/synth_4_1
R21_DESIGN  := $(R14)/design_1g.json
CHECKS_ECO21 ?= $(BUILD)/eco21
CHECKS_ECO31 ?= $(BUILD)/eco31
CHECKS_ECO41 ?= $(BUILD)/eco41
CHECKS_2_1_DIR ?= $(BUILD)/checks_2_1
CHECKS_3_1_DIR ?= $(BUILD)/checks_3_1
CHECKS_4_1_DIR ?= $(BUILD)/checks_4_1
R41_MODELS  := CHECKS_MODELS=$(R41)/tb/models

.PHONY: synth-2-1 synth-4-1 design-2-1 \
        own-checks-2-1 clock-report-2-1 scan-shift-2-1 xcheck-2-1 check-targets-2-1 check-lef-2-1 check-floorplan-2-1 \
        own-checks-3-1 clock-report-3-1 scan-shift-3-1 xcheck-3-1 check-targets-3-1 check-lef-3-1 check-floorplan-3-1 \
        own-checks-4-1 clock-report-4-1 scan-shift-4-1 xcheck-4-1 check-targets-4-1 check-lef-4-1 check-floorplan-4-1 \
        check-pins-4-1 equivalence-2-1 equivalence-3-1 equivalence-4-1

synth-2-1: copy-1-4
	$(MAKE) --no-print-directory synth RTL='$$(sort $$(wildcard $(R14)/rtl/*.sv))' SYNTH_DIR=$(R21_SYNTH) \
	  SYNTH_SDC=$(G1_SDC)func.sdc SHARED_SDC='$(G1_SHARED_SDC)'

synth-4-1: copy-4-1
	$(MAKE) --no-print-directory synth RTL='$$(sort $$(wildcard $(R41)/rtl/*.sv))' MACROS='$(SRAM7_MACROS)' \
	  SYNTH_DIR=$(R41_SYNTH) SYNTH_SDC=$(SRAM7_SDC)func.sdc SHARED_SDC='$(SRAM7_SHARED_SDC)'

design-2-1: $(R21_DESIGN)

$(R21_DESIGN): $(R14)/design.json scripts/grade_design.py
	python3 scripts/grade_design.py $< --period-ns $(G1_PERIOD) --sweep-ns $(G1_SWEEP) \
	  --sweep-runs +test=crossing,+test=random --sdc $(G1_SDC)func.sdc -o $@

own-checks-2-1 own-checks-3-1 own-checks-4-1: own-checks-%:
	@status=0; \
	for check in check-pending clock-report-$* scan-shift-$* xcheck-$* check-targets-$* check-lef-$* \
	             check-floorplan-$* $(if $(filter 4-1,$*),check-pins-4-1); do \
	  $(MAKE) --no-print-directory $$check || { echo "FAIL  $$check"; status=1; }; \
	done; \
	exit $$status

# Release 2.1, the grade's limits
clock-report-2-1:
	$(MAKE) --no-print-directory clock-report PNR_DIR=$(CHECKS_ECO21) CLOCK_STAGE=psu_2_1 \
	  CLOCK_SKEW_LIMIT=$(G1_SKEW_LIMIT) CLOCK_PORT_SHARE=$(G1_PORT_SHARE)

scan-shift-2-1:
	$(MAKE) --no-print-directory scan-shift CHECKS_PNR=$(G1_PNR) SCAN_DEF=$(CHECKS_ECO21)/psu_2_1.def \
	  CHECKS_DIR=$(CHECKS_2_1_DIR)

xcheck-2-1:
	$(MAKE) --no-print-directory xcheck-rtl XCHECK_DESIGN=$(R21_DESIGN) \
	  XCHECK_ID_RTL=$(CHECKS_1_4_ID) CHECKS_DIR=$(CHECKS_2_1_DIR)
	$(MAKE) --no-print-directory xcheck-synth XCHECK_NETLIST=$(CHECKS_ECO21)/psu_2_1.v \
	  XCHECK_ID_RTL=$(CHECKS_1_4_ID) CHECKS_DIR=$(CHECKS_2_1_DIR)

check-targets-2-1:
	$(MAKE) --no-print-directory check-targets CHECKS_PNR=$(G1_PNR) TARGETS_DEF=$(CHECKS_ECO21)/psu_2_1.def \
	  TARGETS_SYNTH=$(R21_SYNTH)/psu.v CLOCK_REPORT=$(CHECKS_ECO21)/reports/psu_2_1_clock_report.txt \
	  TARGETS_LIMITS=$(G1_LIMITS) TARGETS_SLVT_LIMIT=$(G1_SLVT_LIMIT) TARGETS_ONLY=$(or $(TARGETS_ONLY),$(G1_TARGETS)) \
	  CHECKS_SPARE_MAP=eco/spare_map_2_1.txt SPARE_START=$(G1_PNR)/7_eco.def

check-lef-2-1:
	python3 scripts/check_lef.py $(CHECKS_ECO21)/views/psu.lef --def $(CHECKS_ECO21)/psu_2_1.def

check-floorplan-2-1:
	$(MAKE) --no-print-directory check-floorplan PNR_DIR=$(G1_PNR) CHECK_DEF=$(CHECKS_ECO21)/psu_2_1.def \
	  CHECK_STAGE=7_eco

# Release 3.1, the derivative's settings
clock-report-3-1:
	$(MAKE) --no-print-directory clock-report PNR_DIR=$(CHECKS_ECO31) CLOCK_STAGE=psu_3_1 $(TALL_LEVEL)

scan-shift-3-1:
	$(MAKE) --no-print-directory scan-shift CHECKS_PNR=$(TALL_PNR) SCAN_DEF=$(CHECKS_ECO31)/psu_3_1.def \
	  CHECKS_DIR=$(CHECKS_3_1_DIR) $(TALL_LEVEL)

xcheck-3-1:
	$(MAKE) --no-print-directory xcheck-rtl XCHECK_DESIGN=$(R14)/design.json \
	  XCHECK_ID_RTL=$(CHECKS_1_4_ID) CHECKS_DIR=$(CHECKS_3_1_DIR) $(TALL_LEVEL)
	$(MAKE) --no-print-directory xcheck-synth XCHECK_NETLIST=$(CHECKS_ECO31)/psu_3_1.v \
	  XCHECK_ID_RTL=$(CHECKS_1_4_ID) CHECKS_DIR=$(CHECKS_3_1_DIR) $(TALL_LEVEL)

check-targets-3-1:
	$(MAKE) --no-print-directory check-targets CHECKS_PNR=$(TALL_PNR) TARGETS_DEF=$(CHECKS_ECO31)/psu_3_1.def \
	  TARGETS_SYNTH=$(R14_SYNTH)/psu.v CLOCK_REPORT=$(CHECKS_ECO31)/reports/psu_3_1_clock_report.txt \
	  TARGETS_LIMITS=$(TALL_LIMITS) CHECKS_SPARE_MAP=eco/spare_map_3_1.txt SPARE_START=$(TALL_PNR)/7_eco.def \
	  $(TALL_LEVEL)

check-lef-3-1:
	python3 scripts/check_lef.py $(CHECKS_ECO31)/views/psu.lef --def $(CHECKS_ECO31)/psu_3_1.def \
	  --settings $(TALL_SETTINGS)

check-floorplan-3-1:
	$(MAKE) --no-print-directory check-floorplan PNR_DIR=$(TALL_PNR) CHECK_DEF=$(CHECKS_ECO31)/psu_3_1.def \
	  CHECK_STAGE=7_eco $(TALL_LEVEL)

# Release 4.1, the derivative's settings and memory models
clock-report-4-1:
	$(MAKE) --no-print-directory clock-report PNR_DIR=$(CHECKS_ECO41) CLOCK_STAGE=psu_4_1 $(SRAM7_LEVEL)

scan-shift-4-1:
	$(MAKE) --no-print-directory scan-shift CHECKS_PNR=$(SRAM7_PNR) SCAN_DEF=$(CHECKS_ECO41)/psu_4_1.def \
	  CHECKS_DIR=$(CHECKS_4_1_DIR) $(SRAM7_LEVEL) $(R41_MODELS)

xcheck-4-1:
	$(MAKE) --no-print-directory xcheck-rtl XCHECK_DESIGN=$(R41)/design.json \
	  XCHECK_ID_RTL=$(R41)/rtl/psu_apb.sv CHECKS_DIR=$(CHECKS_4_1_DIR) $(SRAM7_LEVEL) $(R41_MODELS)
	$(MAKE) --no-print-directory xcheck-synth XCHECK_NETLIST=$(CHECKS_ECO41)/psu_4_1.v \
	  XCHECK_ID_RTL=$(R41)/rtl/psu_apb.sv CHECKS_DIR=$(CHECKS_4_1_DIR) $(SRAM7_LEVEL) $(R41_MODELS)

check-targets-4-1:
	$(MAKE) --no-print-directory check-targets CHECKS_PNR=$(SRAM7_PNR) TARGETS_DEF=$(CHECKS_ECO41)/psu_4_1.def \
	  TARGETS_SYNTH=$(R41_SYNTH)/psu.v CLOCK_REPORT=$(CHECKS_ECO41)/reports/psu_4_1_clock_report.txt \
	  TARGETS_LIMITS=$(SRAM7_LIMITS) CHECKS_SPARE_MAP=eco/spare_map_4_1.txt SPARE_START=$(SRAM7_PNR)/7_eco.def \
	  $(SRAM7_LEVEL)

check-lef-4-1:
	python3 scripts/check_lef.py $(CHECKS_ECO41)/views/psu.lef --def $(CHECKS_ECO41)/psu_4_1.def \
	  --settings $(SRAM7_SETTINGS)

check-floorplan-4-1:
	$(MAKE) --no-print-directory check-floorplan PNR_DIR=$(SRAM7_PNR) CHECK_DEF=$(CHECKS_ECO41)/psu_4_1.def \
	  CHECK_STAGE=7_eco $(SRAM7_LEVEL)

check-pins-4-1:
	python3 scripts/check_pins.py $(CHECKS_ECO41)/psu_4_1.def --table doc/pins.rst

# The project's equivalence job on each change's layout netlist against its
# patched RTL, without synthesis hints. None is part of make signoff.
equivalence-2-1: copy-1-4
	$(MAKE) --no-print-directory equivalence EQ_NETLIST=$(CHECKS_ECO21)/psu_2_1.v EQ_HINTS= \
	  RTL='$$(sort $$(wildcard $(R14)/rtl/*.sv))'

equivalence-3-1: copy-1-4
	$(MAKE) --no-print-directory equivalence EQ_NETLIST=$(CHECKS_ECO31)/psu_3_1.v EQ_HINTS= \
	  RTL='$$(sort $$(wildcard $(R14)/rtl/*.sv))'

equivalence-4-1: copy-4-1
	$(MAKE) --no-print-directory equivalence EQ_NETLIST=$(CHECKS_ECO41)/psu_4_1.v EQ_HINTS= MACROS='$(SRAM7_MACROS)' \
	  RTL='$$(sort $$(wildcard $(R41)/rtl/*.sv))'
