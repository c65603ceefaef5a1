# ============================================================================
# checks.mk    Scan shift, four-state and layout target checks
# ============================================================================

CHECKS_DIR     ?= $(BUILD)/checks
CHECKS_PNR     ?= $(BUILD)/pnr
SPARE_START    ?= $(CHECKS_PNR)/7_eco.def
SCAN_DEF       ?= $(firstword $(wildcard $(CHECKS_PNR)/7_eco.def) $(CHECKS_PNR)/4_place.def)
XCHECK_SEEDS   ?= 1,2,3
XCHECK_DESIGN  ?= design.json
XCHECK_NETLIST ?= $(BUILD)/synth/psu.v
TARGETS_DEF    ?= $(CHECKS_PNR)/7_eco.def
TARGETS_SYNTH  ?= $(BUILD)/synth/psu.v
TARGETS_ONLY   ?=
CLOCK_REPORT   ?= $(CHECKS_PNR)/reports/clock_report.txt

# A grade names its own limits file and SLVT bar. Left empty, they are
# release 1.1's.
TARGETS_LIMITS     ?=
TARGETS_SLVT_LIMIT ?=
TARGETS_GRADE       = $(if $(TARGETS_LIMITS), --limits $(TARGETS_LIMITS))$(if $(TARGETS_SLVT_LIMIT), --slvt-limit $(TARGETS_SLVT_LIMIT))

# A metal change gives its spare map, read against release 1.1's layout,
# and the RTL file whose ID the four-state runs must read
CHECKS_SPARE_MAP ?=
XCHECK_ID_RTL    ?=

# A level whose own checks read its outline and limits from its settings
# file names it here. Left empty, every check keeps release 1.1's values.
CHECKS_SETTINGS ?=
CHECKS_LEVEL     = $(if $(CHECKS_SETTINGS), --settings $(CHECKS_SETTINGS))

# A level whose memories differ from release 1.1's names the folder of its
# models for the simulations. Left empty, they read tb/models.
CHECKS_MODELS ?=
CHECKS_MEMORY  = $(if $(CHECKS_MODELS), --models $(CHECKS_MODELS))

CHECKS_ENV = PLATFORM_DIR=$(PLATFORM_DIR)

# ============================================================================
# Simulator
# ============================================================================

# The kit's cell models run without their specify blocks, so the netlists
# simulate with zero delay. The design's assertions are left out of the
# four-state runs, because the synchronised reset that disables them is
# unknown until its second clock edge. The testbench runs them.
SIMULATE_SCAN   = poppy sim -f {files} --top {top} -nospecify --seed {seed} \
                  --threads 4 --build-threads 4
SIMULATE_XCHECK = poppy sim -f {files} --top {top} -nospecify --seed {seed} +seed={seed} --no-assert \
                  --threads 4 --build-threads 4

# ============================================================================
# Targets
# ============================================================================

.PHONY: scan-shift xcheck xcheck-rtl xcheck-synth check-targets

scan-shift:
	$(CHECKS_ENV) python3 scripts/scan_shift.py --def $(SCAN_DEF) --chains $(CHECKS_PNR)/chains.txt \
	  --work $(CHECKS_DIR)/scan_shift --simulate "$(SIMULATE_SCAN)"$(if $(CHECKS_SPARE_MAP), --spare-map $(CHECKS_SPARE_MAP))$(CHECKS_LEVEL)$(CHECKS_MEMORY)

xcheck: xcheck-rtl xcheck-synth

xcheck-rtl:
	$(CHECKS_ENV) python3 tests/xcheck/run_xcheck.py --design $(XCHECK_DESIGN) --seeds $(XCHECK_SEEDS) \
	  --work $(CHECKS_DIR)/xcheck/rtl --simulate "$(SIMULATE_XCHECK)"$(if $(XCHECK_ID_RTL), --id-from $(XCHECK_ID_RTL))$(CHECKS_LEVEL)$(CHECKS_MEMORY)

xcheck-synth:
	$(CHECKS_ENV) python3 tests/xcheck/run_xcheck.py --netlist $(XCHECK_NETLIST) --seeds $(XCHECK_SEEDS) \
	  --work $(CHECKS_DIR)/xcheck/synth --simulate "$(SIMULATE_XCHECK)"$(if $(XCHECK_ID_RTL), --id-from $(XCHECK_ID_RTL))$(CHECKS_LEVEL)$(CHECKS_MEMORY)

check-targets:
	$(CHECKS_ENV) python3 scripts/check_targets.py --layout $(TARGETS_DEF) \
	  --floorplan $(CHECKS_PNR)/2_scan_swap.def --chains $(CHECKS_PNR)/chains.txt \
	  --synth $(TARGETS_SYNTH) --clock-report $(CLOCK_REPORT) --platform $(PLATFORM_DIR) \
	  $(if $(TARGETS_ONLY),--only $(TARGETS_ONLY))$(if $(CHECKS_SPARE_MAP), --spare-map $(CHECKS_SPARE_MAP) --spare-start $(SPARE_START))$(TARGETS_GRADE)$(CHECKS_LEVEL)
