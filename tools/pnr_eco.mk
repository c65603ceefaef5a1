# ============================================================================
# pnr_eco.mk    Release 1.2 metal ECO stages run by laypnr
# ============================================================================

ECO_DIR    ?= $(BUILD)/eco
ECO_MAP    := eco/spare_map.txt
ECO_STAGE  := psu_1_2
TECH_LEF   := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
F9_RECORD  := runs/f9_release_1_1.rst

ECO_ENV     = ECO_DIR=$(ECO_DIR) ECO_MAP=$(ECO_MAP) $(PNR_ENV)
ECO_LAYPNR  = laypnr -no_splash -threads $(PNR_THREADS) -exit
DEF_ECO     = --start $(PNR_DIR)/7_eco.def --changed $(ECO_DIR)/8_changed_nets.txt --tech-lef $(TECH_LEF) \
              --abstract $(VIEW_DIR)/psu.lef

.PHONY: eco-1-2 eco-start views-1-2

eco-1-2: $(ECO_DIR)/$(ECO_STAGE).odb $(ECO_DIR)/$(ECO_STAGE).gds

# ----------------------------------------------------------------------------
# Start
# ----------------------------------------------------------------------------

# The ECO starts from release 1.1's final DEF as this build makes it, and
# stops when that differs from the one of run F9 by a single byte. The stamp
# is rewritten only when the hash changes, so an equal rebuild redoes nothing.
$(ECO_DIR)/start.sha: $(PNR_DIR)/7_eco.odb FORCE
	@mkdir -p $(@D)
	@python3 scripts/check_hash.py $(PNR_DIR)/7_eco.def $(F9_RECORD) 'final DEF' --stamp $@

eco-start: $(ECO_DIR)/start.sha

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# Connections of the map on the 1.1 database, changed nets unrouted
$(ECO_DIR)/8_connect.def: $(call stamp,flow/spare_eco.tcl $(ECO_MAP)) $(FLOW_COMMON) $(ECO_DIR)/start.sha
	mkdir -p $(ECO_DIR)/reports
	$(ECO_ENV) $(ECO_LAYPNR) -log $(ECO_DIR)/8_connect.log flow/spare_eco.tcl

# Every other net held as special wiring, and blockages wherever the abstract
# of 1.1 is open, so that the abstract stays true of 1.2
$(ECO_DIR)/8_hold.def: $(ECO_DIR)/8_connect.def $(call stamp,scripts/def_eco.py) $(VIEW_DIR)/psu.lef
	python3 scripts/def_eco.py hold $< $(DEF_ECO) -o $@

# The changed nets routed on M2 to M5 in a session of their own
$(ECO_DIR)/8_route.def: $(ECO_DIR)/8_hold.def $(call stamp,flow/spare_route.tcl $(PNR_HOOKS))
	ECO_DIR=$(ECO_DIR) PLATFORM_DIR=$(PLATFORM_DIR) PNR_HOOKS=$(PNR_HOOKS) \
	  $(ECO_LAYPNR) -log $(ECO_DIR)/8_route.log flow/spare_route.tcl

# Their wiring spliced into the connected layout
$(ECO_DIR)/$(ECO_STAGE).def: $(ECO_DIR)/8_route.def $(ECO_DIR)/8_connect.def
	python3 scripts/def_eco.py splice $(ECO_DIR)/8_connect.def --routed $(ECO_DIR)/8_route.def $(DEF_ECO) -o $@

# Checks, extraction, timing and clock arrivals
$(ECO_DIR)/$(ECO_STAGE).odb: $(ECO_DIR)/$(ECO_STAGE).def $(call stamp,flow/spare_finish.tcl flow/clock_report.tcl) $(FLOW_COMMON)
	$(PNR_ENV) PNR_DIR=$(ECO_DIR) $(ECO_LAYPNR) -log $(ECO_DIR)/$(ECO_STAGE).log flow/spare_finish.tcl

$(ECO_DIR)/$(ECO_STAGE).gds: $(ECO_DIR)/$(ECO_STAGE).odb scripts/gds_merge.py
	$(call gds_merge,$(ECO_DIR)/$(ECO_STAGE).def)

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

ECO_VIEW_DIR = $(ECO_DIR)/views
eco_view     = $(call view_laypnr,$(1),$(2),$(ECO_DIR),VIEW_STAGE=$(ECO_STAGE) VIEW_ABSTRACT=0)

views-1-2: $(ECO_VIEW_DIR)/psu_fast.lib $(ECO_VIEW_DIR)/psu_shift.sdc $(ECO_VIEW_DIR)/psu.lef

# The changed nets keep inside the obstructions of 1.1's abstract, which the
# splice checks, so 1.1's abstract is 1.2's
$(ECO_VIEW_DIR)/psu.lef: $(VIEW_DIR)/psu.lef $(ECO_DIR)/$(ECO_STAGE).def
	mkdir -p $(ECO_VIEW_DIR)
	cp $(VIEW_DIR)/psu.lef $@

$(ECO_VIEW_DIR)/psu_slow.lib: $(VIEW_SOURCES) $(ECO_DIR)/$(ECO_STAGE).odb
	mkdir -p $(ECO_VIEW_DIR)
	$(call eco_view,slow,func)

$(ECO_VIEW_DIR)/psu_fast.lib: $(VIEW_SOURCES) $(ECO_VIEW_DIR)/psu_slow.lib
	$(call eco_view,fast,func)

$(ECO_VIEW_DIR)/psu_shift.sdc: $(VIEW_SOURCES) $(ECO_VIEW_DIR)/psu_slow.lib
	$(call eco_view,slow,shift)

# Release 1.2's timing models against its routed block, on the extraction of
# its last whole sign-off run
COMPARE_SPEF_1_2 ?= $(BUILD)/signoff/psu_eco/parasitics/FF.spef

.PHONY: compare-views-1-2
compare-views-1-2: views-1-2
	$(call compare_views,$(ECO_DIR),$(ECO_STAGE),$(COMPARE_SPEF_1_2))

# ----------------------------------------------------------------------------
# Picture of the changed region
# ----------------------------------------------------------------------------

.PHONY: eco-image
eco-image: $(ECO_DIR)/$(ECO_STAGE)_changed.png

$(ECO_DIR)/$(ECO_STAGE)_changed.png: $(ECO_DIR)/$(ECO_STAGE).def flow/layout_image.tcl
	python3 scripts/def_eco.py picture $< --changed $(ECO_DIR)/8_changed_nets.txt -o $(ECO_DIR)/$(ECO_STAGE)_changed.def
	IMAGE_VIEW=eco IMAGE_NETS=$(ECO_DIR)/8_changed_nets.txt IMAGE_DEF=$(ECO_DIR)/$(ECO_STAGE)_changed.def \
	  IMAGE_FILE=$(abspath $@) $(OPENROAD_IMAGE)
