# ============================================================================
# pnr_eco.mk    Metal ECO stages of every change run by laypnr
# ============================================================================

ECO_DIR    ?= $(BUILD)/eco
ECO_MAP    := eco/spare_map.txt
ECO_STAGE  := psu_1_2
TECH_LEF   := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
F9_RECORD  := runs/f9_release_1_1.rst

# Release 1.3, a change on release 1.2's layout
ECO13_DIR   ?= $(BUILD)/eco13
ECO13_MAP   := eco/spare_map_1_3.txt
ECO13_STAGE := psu_1_3
F11_RECORD  := runs/f11_release_1_2.rst

# Releases 1.4, 2.1, 3.1 and 4.1, each on the final layout of the release
# that it mends. The derivatives' stages run in a make that carries the
# derivative's folders and settings (eco-2-1, eco-3-1 and eco-4-1).
ECO14_DIR   ?= $(BUILD)/eco14
ECO14_MAP   := eco/spare_map_1_4.txt
ECO14_STAGE := psu_1_4
F15_RECORD  := runs/f15_release_1_3.rst

ECO21_DIR   ?= $(BUILD)/eco21
ECO21_MAP   := eco/spare_map_2_1.txt
ECO21_STAGE := psu_2_1
ECO21_START := $(BUILD)/pnr_1g
F12_RECORD  := runs/f12_release_2_0.rst

ECO31_DIR   ?= $(BUILD)/eco31
ECO31_MAP   := eco/spare_map_3_1.txt
ECO31_STAGE := psu_3_1
ECO31_START := $(BUILD)/pnr_tall
F13_RECORD  := runs/f13_release_3_0.rst

ECO41_DIR   ?= $(BUILD)/eco41
ECO41_MAP   := eco/spare_map_4_1.txt
ECO41_STAGE := psu_4_1
ECO41_START := $(BUILD)/pnr_7sram
F14_RECORD  := runs/f14_release_4_0.rst

ECO_LAYPNR  = laypnr -no_splash -threads $(PNR_THREADS) -exit

.PHONY: eco-1-2 eco-start views-1-2 eco-1-3 eco-start-1-3 eco-1-4 eco-2-1-stages eco-3-1-stages eco-4-1-stages

eco-1-2: $(ECO_DIR)/$(ECO_STAGE).odb $(ECO_DIR)/$(ECO_STAGE).gds
eco-1-3: $(ECO13_DIR)/$(ECO13_STAGE).odb $(ECO13_DIR)/$(ECO13_STAGE).gds
eco-1-4: $(ECO14_DIR)/$(ECO14_STAGE).odb $(ECO14_DIR)/$(ECO14_STAGE).gds

# Only from a make with the derivative's settings
eco-2-1-stages: $(ECO21_DIR)/$(ECO21_STAGE).odb $(ECO21_DIR)/$(ECO21_STAGE).gds
eco-3-1-stages: $(ECO31_DIR)/$(ECO31_STAGE).odb $(ECO31_DIR)/$(ECO31_STAGE).gds
eco-4-1-stages: $(ECO41_DIR)/$(ECO41_STAGE).odb $(ECO41_DIR)/$(ECO41_STAGE).gds

# ----------------------------------------------------------------------------
# Stages of a metal change
# ----------------------------------------------------------------------------

# One change's stages, from its folder (1), spare map (2), stage name (3),
# start folder (4) and stage (5), the record that holds the start's hash
# (6) and the abstract that the change keeps (7). A change starts from the
# final DEF as this build makes it, and stops when that differs from the
# record's by a single byte. The stamp is rewritten only when the hash
# changes, so an equal rebuild redoes nothing.
define spare_eco_stages
$(1)/start.sha: $(4)/$(5).odb FORCE
	@mkdir -p $$(@D)
	@python3 scripts/check_hash.py $(4)/$(5).def $(6) 'final DEF' --stamp $$@

# Connections of the map on the start's database, changed nets unrouted
$(1)/8_connect.def: $$(call stamp,flow/spare_eco.tcl $(2)) $$(FLOW_COMMON) $(1)/start.sha
	mkdir -p $(1)/reports
	ECO_DIR=$(1) ECO_MAP=$(2) ECO_START=$(5) $$(PNR_ENV) PNR_DIR=$(4) $$(ECO_LAYPNR) -log $(1)/8_connect.log flow/spare_eco.tcl

# Every other net held as special wiring, and blockages wherever the
# abstract is open, so that the abstract stays true of the change
$(1)/8_hold.def: $(1)/8_connect.def $$(call stamp,scripts/def_eco.py) $(7)
	python3 scripts/def_eco.py hold $$< $$(call def_eco_files,$(1),$(4)/$(5).def,$(7)) -o $$@

# The changed nets routed on M2 to M5 in a session of their own
$(1)/8_route.def: $(1)/8_hold.def $$(call stamp,flow/spare_route.tcl $$(PNR_HOOKS))
	ECO_DIR=$(1) PLATFORM_DIR=$$(PLATFORM_DIR) PNR_HOOKS=$$(PNR_HOOKS) ECO_MACROS="$$(MACROS)" \
	  $$(ECO_LAYPNR) -log $(1)/8_route.log flow/spare_route.tcl

# Their wiring spliced into the connected layout
$(1)/$(3).def: $(1)/8_route.def $(1)/8_connect.def
	python3 scripts/def_eco.py splice $(1)/8_connect.def --routed $(1)/8_route.def \
	  --removed $(1)/8_removed_nets.txt $$(call def_eco_files,$(1),$(4)/$(5).def,$(7)) -o $$@

# Checks, extraction, timing and clock arrivals
$(1)/$(3).odb: $(1)/$(3).def $$(call stamp,flow/spare_finish.tcl flow/clock_report.tcl) $$(FLOW_COMMON)
	$$(PNR_ENV) PNR_DIR=$(1) ECO_STAGE=$(3) $$(ECO_LAYPNR) -log $(1)/$(3).log flow/spare_finish.tcl

$(1)/$(3).gds: $(1)/$(3).odb scripts/gds_merge.py
	$$(call gds_merge,$(1)/$(3).def)
endef

def_eco_files = --start $(2) --changed $(1)/8_changed_nets.txt --tech-lef $(TECH_LEF) --abstract $(3)

# Release 1.2 on release 1.1's final layout
$(eval $(call spare_eco_stages,$(ECO_DIR),$(ECO_MAP),$(ECO_STAGE),$(PNR_DIR),7_eco,$(F9_RECORD),$(VIEW_DIR)/psu.lef))

eco-start: $(ECO_DIR)/start.sha

# Release 1.3 on release 1.2's final layout, whose abstract is release 1.1's
$(eval $(call spare_eco_stages,$(ECO13_DIR),$(ECO13_MAP),$(ECO13_STAGE),$(ECO_DIR),$(ECO_STAGE),$(F11_RECORD),$(ECO_DIR)/views/psu.lef))

eco-start-1-3: $(ECO13_DIR)/start.sha

# Releases 1.4, 2.1, 3.1 and 4.1
$(eval $(call spare_eco_stages,$(ECO14_DIR),$(ECO14_MAP),$(ECO14_STAGE),$(ECO13_DIR),$(ECO13_STAGE),$(F15_RECORD),$(ECO13_DIR)/views/psu.lef))
$(eval $(call spare_eco_stages,$(ECO21_DIR),$(ECO21_MAP),$(ECO21_STAGE),$(ECO21_START),7_eco,$(F12_RECORD),$(ECO21_START)/views/psu.lef))
$(eval $(call spare_eco_stages,$(ECO31_DIR),$(ECO31_MAP),$(ECO31_STAGE),$(ECO31_START),7_eco,$(F13_RECORD),$(ECO31_START)/views/psu.lef))
$(eval $(call spare_eco_stages,$(ECO41_DIR),$(ECO41_MAP),$(ECO41_STAGE),$(ECO41_START),7_eco,$(F14_RECORD),$(ECO41_START)/views/psu.lef))

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# One change's views, from its folder (1), stage (2) and the abstract that
# it keeps (3). The changed nets keep inside the obstructions of that
# abstract, which the splice checks, so it is handed on unchanged.
define spare_eco_views
$(1)/views/psu.lef: $(3) $(1)/$(2).def
	mkdir -p $(1)/views
	cp $(3) $$@

$(1)/views/psu_slow.lib: $$(VIEW_SOURCES) $(1)/$(2).odb
	mkdir -p $(1)/views
	$$(call view_laypnr,slow,func,$(1),VIEW_STAGE=$(2) VIEW_ABSTRACT=0)

$(1)/views/psu_fast.lib: $$(VIEW_SOURCES) $(1)/views/psu_slow.lib
	$$(call view_laypnr,fast,func,$(1),VIEW_STAGE=$(2) VIEW_ABSTRACT=0)

$(1)/views/psu_shift.sdc: $$(VIEW_SOURCES) $(1)/views/psu_slow.lib
	$$(call view_laypnr,slow,shift,$(1),VIEW_STAGE=$(2) VIEW_ABSTRACT=0)

# The changed nets alone, for a picture of the change
$(1)/$(2)_changed.png: $(1)/$(2).def flow/layout_image.tcl
	python3 scripts/def_eco.py picture $$< --changed $(1)/8_changed_nets.txt -o $(1)/$(2)_changed.def
	IMAGE_VIEW=eco IMAGE_NETS=$(1)/8_changed_nets.txt IMAGE_DEF=$(1)/$(2)_changed.def \
	  IMAGE_FILE=$$(abspath $$@) $$(OPENROAD_IMAGE)
endef

ECO_VIEW_DIR   = $(ECO_DIR)/views
ECO13_VIEW_DIR = $(ECO13_DIR)/views

$(eval $(call spare_eco_views,$(ECO_DIR),$(ECO_STAGE),$(VIEW_DIR)/psu.lef))
$(eval $(call spare_eco_views,$(ECO13_DIR),$(ECO13_STAGE),$(ECO_VIEW_DIR)/psu.lef))
$(eval $(call spare_eco_views,$(ECO14_DIR),$(ECO14_STAGE),$(ECO13_VIEW_DIR)/psu.lef))
$(eval $(call spare_eco_views,$(ECO21_DIR),$(ECO21_STAGE),$(ECO21_START)/views/psu.lef))
$(eval $(call spare_eco_views,$(ECO31_DIR),$(ECO31_STAGE),$(ECO31_START)/views/psu.lef))
$(eval $(call spare_eco_views,$(ECO41_DIR),$(ECO41_STAGE),$(ECO41_START)/views/psu.lef))

.PHONY: views-1-3 compare-views-1-2 compare-views-1-3 eco-image eco-image-1-3

views-1-2: $(ECO_VIEW_DIR)/psu_fast.lib $(ECO_VIEW_DIR)/psu_shift.sdc $(ECO_VIEW_DIR)/psu.lef
views-1-3: $(ECO13_VIEW_DIR)/psu_fast.lib $(ECO13_VIEW_DIR)/psu_shift.sdc $(ECO13_VIEW_DIR)/psu.lef

# Each change's timing models against its routed block, on the extraction
# of its last whole sign-off run
COMPARE_SPEF_1_2 ?= $(BUILD)/signoff/psu_eco/parasitics/FF.spef
COMPARE_SPEF_1_3 ?= $(BUILD)/signoff/psu_eco2/parasitics/FF.spef

compare-views-1-2: views-1-2
	$(call compare_views,$(ECO_DIR),$(ECO_STAGE),$(COMPARE_SPEF_1_2))

compare-views-1-3: views-1-3
	$(call compare_views,$(ECO13_DIR),$(ECO13_STAGE),$(COMPARE_SPEF_1_3))

# ----------------------------------------------------------------------------
# Pictures of the changed regions
# ----------------------------------------------------------------------------

eco-image: $(ECO_DIR)/$(ECO_STAGE)_changed.png
eco-image-1-3: $(ECO13_DIR)/$(ECO13_STAGE)_changed.png
