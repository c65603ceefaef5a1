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
all: signoff pnr-images eco-image eco-masks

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

# Function checks, then the flow through placement with its own checks, the
# equivalence of the placed netlist and the early sign-off of the placed DEF.
# Release 1.2's patched bench and function checks run last.
CI_FUNCTION := lock,design,bench,coverage,mutants

.PHONY: ci signoff own-checks

ci:
	$(MAKE) check-pending
	signoff run signoff/psu.toml --only $(CI_FUNCTION) --out $(BUILD)/signoff/ci-function
	$(MAKE) place
	$(MAKE) check-floorplan
	$(MAKE) equivalence EQ_NETLIST=$(BUILD)/pnr/4_place.v EQ_HINTS=
	signoff run signoff/psu.toml --early $(BUILD)/pnr/4_place.def --out $(BUILD)/signoff/ci-early
	$(MAKE) bench-1-2
	signoff run signoff/psu_eco.toml --only $(CI_FUNCTION) --out $(BUILD)/signoff/ci-function-1-2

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

# ============================================================================
# Sign-off
# ============================================================================

# The whole build to GDS and hand-off views, the sign-off command, then the
# project's own checks of what the command does not measure. Release 1.1
# comes first, then release 1.2: its metal change, views and patched
# synthesis. A failed 1.2 build leaves nothing to sign off, so its sign-off
# is skipped and the target fails. SIGNOFF_ARGS passes options such as
# --record.
SIGNOFF_ARGS ?=

signoff:
	$(MAKE) eco views
	status=0; \
	signoff run signoff/psu.toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) own-checks || status=1; \
	if $(MAKE) eco-1-2 views-1-2 synth-1-2; then \
	  signoff run signoff/psu_eco.toml $(SIGNOFF_ARGS) || status=1; \
	  $(MAKE) own-checks-1-2 || status=1; \
	else \
	  echo "FAIL  release 1.2 build, so it is not signed off"; status=1; \
	fi; \
	exit $$status

# Pin list of the integration notes, from the routed DEF of the run named.
# The pins have stood still since run F6, so their list keeps its run.
PIN_RUN ?= F6

.PHONY: pin-table spare-list
pin-table:
	python3 scripts/pin_table.py $(BUILD)/pnr/7_eco.def --run $(PIN_RUN) -o doc/pins.rst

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
