# ============================================================================
# synth.mk    Synthesis and equivalence with gatesyn and eqcheck
# ============================================================================

# ============================================================================
# Settings
# ============================================================================

SYNTH_DIR     ?= $(BUILD)/synth
SYNTH_SDC     ?= constraints/psu_func.sdc
SYNTH_NETLIST := $(SYNTH_DIR)/psu.v

# Slow corner at every threshold, LVT first because the first library sets
# the units, and the memories last
LIB_DIR    := $(PLATFORM_DIR)/lib/NLDM
CELL_LIBS  := $(foreach flavour,LVT SLVT RVT,$(foreach group,INVBUF SIMPLE AO OA SEQ, \
                $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_*.lib*)))
MACROS     ?= fakeram_256x128 fakeram7_64x256 fakeram7_256x32
MACRO_LIBS := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
SYNTH_LIBS := $(CELL_LIBS) $(MACRO_LIBS)

# eqcheck refuses paths through the build link, so its folders are resolved
EQ_NETLIST ?= $(SYNTH_NETLIST)
EQ_HINTS   ?= $(SYNTH_DIR)/stages
EQ_DIR     ?= $(BUILD_DIR)/synth/eqcheck/$(basename $(notdir $(EQ_NETLIST)))
EQ_BUDGET  ?= 3600

# ============================================================================
# Synthesis
# ============================================================================

.PHONY: synth equivalence FORCE

synth: $(SYNTH_NETLIST)
	@cat $(SYNTH_DIR)/reports/summary.txt

# The lane count is kept in a file, so that a new value forces a new netlist
$(SYNTH_DIR)/lanes.txt: FORCE
	@mkdir -p $(@D)
	@echo $(LANES) | cmp -s - $@ || echo $(LANES) > $@

SYNTH_ENV = SYNTH_DIR=$(SYNTH_DIR) SYNTH_SDC=$(SYNTH_SDC) SYNTH_THREADS=$(THREADS) LANES=$(LANES) \
            SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_MACROS="$(MACROS)" SYNTH_RTL="$(RTL)" PLATFORM_DIR=$(PLATFORM_DIR)

$(SYNTH_NETLIST): $(call stamp,$(RTL) $(SYNTH_SDC) $(SHARED_SDC) tools/synth.tcl tools/synth.mk) $(SYNTH_DIR)/lanes.txt
	rm -rf $@ $(SYNTH_DIR)/stages $(SYNTH_DIR)/reports
	@echo "gatesyn tools/synth.tcl, LANES=$(LANES), log in $(SYNTH_DIR)/synth.log"
	@$(SYNTH_ENV) gatesyn tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E '^(ERROR|Warning)|FLOW-040' $(SYNTH_DIR)/synth.log || true

# ============================================================================
# Equivalence
# ============================================================================

# The reference drops scan_out, and so does a copy of the netlist: stitched
# chains drive it and the RTL ties it low. An x in the reference, such as a
# read past the end of an array, lets the netlist take any value there.
equivalence: $(EQ_NETLIST)
	@rm -rf $(EQ_DIR)
	@mkdir -p $(EQ_DIR)/in
	@echo "gatesyn ref, LANES=$(LANES), log in $(EQ_DIR)/ref.log"
	@gatesyn ref --top $(TOP) -G LANES=$(LANES) $(addprefix --lib ,$(SYNTH_LIBS)) --remove-port scan_out \
	  --findings $(EQ_DIR)/in/ref.findings -o $(EQ_DIR)/in/ref.v $(RTL) > $(EQ_DIR)/ref.log 2>&1 \
	  || { cat $(EQ_DIR)/ref.log; exit 1; }
	@python3 tools/eqcheck/strip_ports.py $(EQ_NETLIST) $(EQ_DIR)/in/net.v --top $(TOP) --port scan_out
	@if [ -n "$(EQ_HINTS)" ] && [ -d "$(EQ_HINTS)" ]; then cp -r $(EQ_HINTS) $(EQ_DIR)/in/hints; fi
	@if grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQ_DIR)/in/ref.findings; \
	  then golden_x=dont_care; else golden_x=free; fi; \
	  echo "golden_x: $$golden_x"; \
	  hints=$$([ -d $(EQ_DIR)/in/hints ] && echo "'in/hints'"); \
	  libs=$$(printf "'%s', " $(SYNTH_LIBS)); \
	  sed -e "s|@LIBERTY@|$${libs%, }|" -e "s|@GOLDEN_X@|$$golden_x|" -e "s|@HINTS@|$$hints|" \
	      -e "s|@THREADS@|$(THREADS)|" -e "s|@BUDGET@|$(EQ_BUDGET)|" \
	      tools/eqcheck/psu.yaml > $(EQ_DIR)/job.yaml
	@echo "eqcheck $(EQ_NETLIST), job and log in $(EQ_DIR)"
	@cd $(EQ_DIR) && { eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  grep -E 'Verdict|ERROR' eqcheck.out | tail -n 5; exit $$status; }
