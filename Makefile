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
all: signoff pnr-images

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
# equivalence of the placed netlist and the early sign-off of the placed DEF
CI_FUNCTION := lock,design,bench,coverage,mutants

.PHONY: ci signoff own-checks

ci:
	$(MAKE) check-pending
	signoff run signoff/psu.toml --only $(CI_FUNCTION) --out $(BUILD)/signoff/ci-function
	$(MAKE) place
	$(MAKE) check-floorplan
	$(MAKE) equivalence EQ_NETLIST=$(BUILD)/pnr/4_place.v EQ_HINTS=
	signoff run signoff/psu.toml --early $(BUILD)/pnr/4_place.def --out $(BUILD)/signoff/ci-early

# ============================================================================
# Sign-off
# ============================================================================

# The whole build to GDS and hand-off views, the sign-off command, then the
# project's own checks of what the command does not measure. SIGNOFF_ARGS
# passes options such as --record.
SIGNOFF_ARGS ?=

signoff:
	$(MAKE) eco views
	status=0; \
	signoff run signoff/psu.toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) own-checks || status=1; \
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
