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
