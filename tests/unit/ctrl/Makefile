# ============================================================================
# Makefile    Unit bench of control, queue and APB registers
# ============================================================================

ROOT    := $(abspath ../../..)
BUILD   := $(ROOT)/build/ctrl/unit
BENCH   := $(BUILD)/obj/tb_ctrl
SEEDS   := 1 2 3 4 5 6 7 8
SOURCES := $(addprefix $(ROOT)/,$(shell cat files.f))

# Delayed assignments in tasks and delays computed at run time are intended
WAIVERS := -Wno-fatal -Wno-UNUSEDSIGNAL -Wno-INITIALDLY -Wno-ZERODLY

.PHONY: run clean

run: $(BENCH)
	@for seed in $(SEEDS); do \
	  $(BENCH) +verilator+seed+$$seed +verilator+rand+reset+2 > $(BUILD)/seed$$seed.log 2>&1; \
	  status=$$?; \
	  grep -q '^PASS tb_ctrl' $(BUILD)/seed$$seed.log && [ $$status -eq 0 ] || \
	    { echo "FAIL seed $$seed"; tail -n 5 $(BUILD)/seed$$seed.log; exit 1; }; \
	  grep '^PASS' $(BUILD)/seed$$seed.log; \
	done

$(BENCH): $(SOURCES) files.f
	mkdir -p $(BUILD)
	cd $(ROOT) && verilator --binary --timing -j 4 --timescale 1ps/1ps --assert $(WAIVERS) \
	  --top-module tb_ctrl --Mdir $(BUILD)/obj -o tb_ctrl -f tests/unit/ctrl/files.f

clean:
	rm -rf $(BUILD)
