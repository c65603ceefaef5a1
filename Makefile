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

BUILD     := build
BUILD_DIR := $(shell mkdir -p $(BUILD) && cd $(BUILD) && pwd -P)

# ============================================================================
# Lint
# ============================================================================

# Unused bits of shared buses are part of the design, so only those warnings
# are left out
.PHONY: lint

lint:
	verilator --lint-only -Wall -Wno-UNUSEDSIGNAL --top-module $(TOP) -GLANES=$(LANES) -y tb/models $(RTL)

# ============================================================================
# Tool stages
# ============================================================================

include $(wildcard tools/*.mk)

# ============================================================================
# Continuous integration
# ============================================================================

# Function checks, then the flow through placement with its own checks, the
# equivalence of the placed netlist and the early sign-off of the placed DEF
CI_FUNCTION := lock,design,bench,mutants

.PHONY: ci signoff own-checks

ci:
	signoff run signoff/psu.toml --only $(CI_FUNCTION) --out $(BUILD)/signoff/ci-function
	$(MAKE) place
	$(MAKE) check-floorplan
	$(MAKE) eqcheck EQ_NETLIST=$(BUILD)/pnr/4_place.v EQ_HINTS=
	signoff run signoff/psu.toml --early $(BUILD)/pnr/4_place.def --out $(BUILD)/signoff/ci-early

# ============================================================================
# Sign-off
# ============================================================================

# The whole build to GDS, the sign-off command, then the project's own
# checks of what the command does not measure
signoff:
	$(MAKE) eco clock-report
	signoff run signoff/psu.toml
	$(MAKE) own-checks

own-checks:
	$(MAKE) scan-shift
	$(MAKE) xcheck
	$(MAKE) check-targets
