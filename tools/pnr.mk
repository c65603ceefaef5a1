# ============================================================================
# pnr.mk    Layout stages run by laypnr
# ============================================================================

BUILD        ?= build
PNR_DIR      ?= $(BUILD)/pnr
PNR_NETLIST  ?= $(BUILD)/synth/psu.v
PNR_SDC      ?= constraints/psu_flow.sdc
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
PNR_HOOKS    ?= tools/pnr_hooks.tcl
PNR_THREADS  := 4

# A grade or derivative names its settings file; release 1.1 has none. A
# derivative also names its own floorplan script and the files that its
# settings name, so that their content rebuilds the stages.
PNR_SETTINGS    ?=
PNR_FLOORPLAN   ?= flow/floorplan.tcl
PNR_LEVEL_FILES ?=

PNR_ENV = PNR_DIR=$(PNR_DIR) PNR_NETLIST=$(PNR_NETLIST) PNR_SDC=$(PNR_SDC) PLATFORM_DIR=$(PLATFORM_DIR) PNR_HOOKS=$(PNR_HOOKS) \
          $(if $(PNR_SETTINGS),PNR_SETTINGS=$(PNR_SETTINGS))
LAYPNR  = $(PNR_ENV) laypnr -no_splash -threads $(PNR_THREADS) -exit

FLOW_COMMON = $(call stamp,flow/setup.tcl $(PNR_HOOKS) $(PNR_SDC) $(SHARED_SDC) $(PNR_SETTINGS) $(PNR_LEVEL_FILES))

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

.PHONY: floorplan scan-swap pdn place cts global-route route final eco gds pnr-image pnr-images check-floorplan clock-report

floorplan:    $(PNR_DIR)/1_floorplan.odb
scan-swap:    $(PNR_DIR)/2_scan_swap.odb
pdn:          $(PNR_DIR)/3_pdn.odb
place:        $(PNR_DIR)/4_place.odb
cts:          $(PNR_DIR)/5_cts.odb
global-route: $(PNR_DIR)/5_grt.odb
route:        $(PNR_DIR)/6_route.odb
final:        $(PNR_DIR)/6_final.odb
eco:          $(PNR_DIR)/7_eco.odb $(PNR_DIR)/7_eco.gds

$(PNR_DIR)/1_floorplan.odb: $(call stamp,$(PNR_FLOORPLAN) flow/floorplan_procs.tcl) $(FLOW_COMMON) $(PNR_NETLIST)
	mkdir -p $(PNR_DIR)
	$(LAYPNR) -log $(PNR_DIR)/1_floorplan.log $(PNR_FLOORPLAN)

$(PNR_DIR)/2_scan_swap.odb: $(call stamp,flow/scan_swap.tcl) $(FLOW_COMMON) $(PNR_DIR)/1_floorplan.odb
	$(LAYPNR) -log $(PNR_DIR)/2_scan_swap.log flow/scan_swap.tcl

$(PNR_DIR)/3_pdn.odb: $(call stamp,flow/pdn.tcl) $(FLOW_COMMON) $(PNR_DIR)/2_scan_swap.odb
	$(LAYPNR) -log $(PNR_DIR)/3_pdn.log flow/pdn.tcl

$(PNR_DIR)/4_place.odb: $(call stamp,flow/place.tcl flow/scan_stitch.tcl flow/spare_cells.tcl) $(FLOW_COMMON) $(PNR_DIR)/3_pdn.odb
	$(LAYPNR) -log $(PNR_DIR)/4_place.log flow/place.tcl

$(PNR_DIR)/5_cts.odb: $(call stamp,flow/cts.tcl flow/scan_reorder.tcl flow/clock_report.tcl) $(FLOW_COMMON) $(PNR_DIR)/4_place.odb
	$(LAYPNR) -log $(PNR_DIR)/5_cts.log flow/cts.tcl

$(PNR_DIR)/5_grt.odb: $(call stamp,flow/global_route.tcl flow/clock_report.tcl) $(FLOW_COMMON) $(PNR_DIR)/5_cts.odb
	$(LAYPNR) -log $(PNR_DIR)/5_grt.log flow/global_route.tcl

$(PNR_DIR)/6_route.odb: $(call stamp,flow/route.tcl) $(FLOW_COMMON) $(PNR_DIR)/5_grt.odb
	$(LAYPNR) -log $(PNR_DIR)/6_route.log flow/route.tcl

$(PNR_DIR)/6_final.odb: $(call stamp,flow/final.tcl flow/clock_report.tcl) $(FLOW_COMMON) $(PNR_DIR)/6_route.odb
	$(LAYPNR) -log $(PNR_DIR)/6_final.log flow/final.tcl

$(PNR_DIR)/7_eco.odb: $(call stamp,flow/eco.tcl flow/clock_report.tcl) $(FLOW_COMMON) $(PNR_DIR)/6_final.odb
	$(LAYPNR) -log $(PNR_DIR)/7_eco.log flow/eco.tcl

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# One session a corner and mode, the slow func one first: it writes the SPEF
# that the others read, and the abstract and netlist.
# The arguments are corner, mode, the stage's folder and any more settings.
# The mode constraints are VIEW_SDC_PREFIX followed by the mode's name.
VIEW_DIR        = $(PNR_DIR)/views
VIEW_SDC_PREFIX ?= constraints/psu_
view_laypnr     = VIEW_CORNER=$(1) VIEW_MODE=$(2) $(PNR_ENV) PNR_DIR=$(3) PNR_SDC=$(VIEW_SDC_PREFIX)$(2).sdc $(4) \
                  laypnr -no_splash -threads $(PNR_THREADS) -exit -log $(3)/views/views_$(2)_$(1).log flow/views.tcl
VIEW_SOURCES    = $(call stamp,flow/views.tcl $(VIEW_SDC_PREFIX)func.sdc $(VIEW_SDC_PREFIX)shift.sdc) $(FLOW_COMMON)

.PHONY: views check-lef
views: $(VIEW_DIR)/psu_fast.lib $(VIEW_DIR)/psu_shift.sdc $(PNR_DIR)/7_eco.gds

$(VIEW_DIR)/psu_slow.lib: $(VIEW_SOURCES) $(PNR_DIR)/7_eco.odb
	mkdir -p $(VIEW_DIR)
	$(call view_laypnr,slow,func,$(PNR_DIR))

$(VIEW_DIR)/psu_fast.lib: $(VIEW_SOURCES) $(VIEW_DIR)/psu_slow.lib
	$(call view_laypnr,fast,func,$(PNR_DIR))

$(VIEW_DIR)/psu_shift.sdc: $(VIEW_SOURCES) $(VIEW_DIR)/psu_slow.lib
	$(call view_laypnr,slow,shift,$(PNR_DIR))

# Timing models against the routed block at the same ports, one corner a
# session on each side. The sign-off command's extraction comes from its
# last whole run. The arguments are the layout's folder, the stage that its
# views were written from and the sign-off's extraction.
COMPARE_SPEF ?= $(BUILD)/signoff/psu/parasitics/FF.spef

compare_views = for corner in slow fast; do \
	  for side in block signoff; do \
	    COMPARE_SIDE=$$side COMPARE_SPEF=$(3) VIEW_CORNER=$$corner VIEW_STAGE=$(2) $(PNR_ENV) PNR_DIR=$(1) \
	      laypnr -no_splash -threads $(PNR_THREADS) -exit -log $(1)/views/compare_$${side}_$$corner.log \
	      flow/compare_views.tcl || exit 1; \
	  done; \
	  COMPARE_SIDE=model VIEW_CORNER=$$corner PNR_DIR=$(1) sta -no_splash -exit flow/compare_views.tcl \
	    > $(1)/views/compare_model_$$corner.log 2>&1 || exit 1; \
	  cat $(1)/views/compare_$$corner.txt; \
	done

.PHONY: compare-views
compare-views: views
	$(call compare_views,$(PNR_DIR),7_eco,$(COMPARE_SPEF))

# Reads the abstract already written and never builds it, like the checks
# below. A level's settings file gives its outline and bands.
check-lef:
	python3 scripts/check_lef.py $(VIEW_DIR)/psu.lef --def $(PNR_DIR)/7_eco.def$(CHECKS_LEVEL)

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

PYTHON_EXE ?= python3
GDS_LEFS    = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
              $(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
              $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
GDS_CELLS   = $(foreach vt,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

gds: $(PNR_DIR)/6_final.gds

# The memories have no layout in the kit and stay empty cells. The argument
# is the DEF to merge.
gds_merge = $(PYTHON_EXE) scripts/gds_merge.py $(1) --top psu -o $@ \
            --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(GDS_LEFS) --gds $(GDS_CELLS) --allow-empty '^fakeram'

$(PNR_DIR)/%.gds: $(PNR_DIR)/%.odb scripts/gds_merge.py
	$(call gds_merge,$(PNR_DIR)/$*.def)

# ----------------------------------------------------------------------------
# Clock report
# ----------------------------------------------------------------------------

CLOCK_STAGE      ?= 6_final
CLOCK_SKEW_LIMIT ?= 60
CLOCK_PORT_SHARE ?=
CLOCK_REPORT_OUT  = $(PNR_DIR)/reports/$(if $(filter 6_final,$(CLOCK_STAGE)),clock_report.txt,$(CLOCK_STAGE)_clock_report.txt)

# The report reads a stage already built and never builds it, so that it can
# run in a copy of the build that holds no databases. A level's settings file
# (CHECKS_SETTINGS of checks.mk) gives its limits in place of the options.
CLOCK_LIMITS = $(if $(CHECKS_SETTINGS),--settings $(CHECKS_SETTINGS),--skew-limit $(CLOCK_SKEW_LIMIT))

clock-report:
	python3 scripts/clock_report.py $(PNR_DIR)/reports/$(CLOCK_STAGE)_arrivals.tsv \
	  $(CLOCK_LIMITS) --output $(CLOCK_REPORT_OUT)$(if $(CLOCK_PORT_SHARE), --port-share $(CLOCK_PORT_SHARE))

# ----------------------------------------------------------------------------
# Picture and floorplan check
# ----------------------------------------------------------------------------

PNR_IMAGE_STAGE ?= 4_place
OPENROAD_IMAGE   = QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) IMAGE_MACROS="$(MACROS)" \
                   openroad -no_init -no_splash -threads $(PNR_THREADS) -exit flow/layout_image.tcl

pnr-image: $(PNR_DIR)/$(PNR_IMAGE_STAGE).png
pnr-images: $(PNR_DIR)/6_final_routed.png $(PNR_DIR)/5_grt_congestion.png

$(PNR_DIR)/%.png: $(PNR_DIR)/%.odb flow/layout_image.tcl
	IMAGE_DEF=$(PNR_DIR)/$*.def IMAGE_FILE=$(abspath $@) $(OPENROAD_IMAGE)

$(PNR_DIR)/6_final_routed.png: $(PNR_DIR)/6_final.odb flow/layout_image.tcl
	IMAGE_VIEW=routed IMAGE_DEF=$(PNR_DIR)/6_final.def IMAGE_FILE=$(abspath $@) $(OPENROAD_IMAGE)

$(PNR_DIR)/5_grt_congestion.png: $(PNR_DIR)/5_grt.odb flow/layout_image.tcl
	IMAGE_VIEW=congestion IMAGE_DEF=$(PNR_DIR)/5_grt.def IMAGE_FILE=$(abspath $@) $(OPENROAD_IMAGE)

# Any later stage may be checked too: CHECK_STAGE=6_final. The chains are
# regrouped behind the clock tree. Like the clock report, the check never
# builds its stage. A level's settings file gives its floorplan.
CHECK_STAGE  ?= 4_place
CHECK_CHAINS  = $(PNR_DIR)/$(if $(filter 4_place,$(CHECK_STAGE)),chains_4_place.txt,chains.txt)
CHECK_DEF    ?= $(PNR_DIR)/$(CHECK_STAGE).def

check-floorplan:
	python3 scripts/check_floorplan.py $(CHECK_DEF) \
	  --floorplan $(PNR_DIR)/2_scan_swap.def --chains $(CHECK_CHAINS) --platform $(PLATFORM_DIR)$(CHECKS_LEVEL)$(if $(CHECK_SPARE_MAP), --spare-map $(CHECK_SPARE_MAP))

# ----------------------------------------------------------------------------
# Hold and repair breakdowns
# ----------------------------------------------------------------------------

# Hold buffers by endpoint class and cause, on a routed stage at the fast
# corner, and the hold slack of every endpoint under each repairing stage's
# parasitics against the sign-off command's extraction of its last whole run.
# Like the checks, these read a stage already built.
HOLD_STAGE   ?= 7_eco
SIGNOFF_SPEF ?= $(BUILD)/signoff/psu/parasitics/FF.spef

.PHONY: hold-breakdown hold-models
hold-breakdown:
	HOLD_STAGE=$(HOLD_STAGE) $(PNR_ENV) laypnr -no_splash -threads $(PNR_THREADS) -exit \
	  -log $(PNR_DIR)/reports/$(HOLD_STAGE)_hold_breakdown.log flow/hold_breakdown.tcl

hold-models:
	HOLD_STAGE=$(HOLD_STAGE) SIGNOFF_SPEF=$(SIGNOFF_SPEF) $(PNR_ENV) laypnr -no_splash -threads $(PNR_THREADS) -exit \
	  -log $(PNR_DIR)/reports/hold_models.log flow/hold_models.tcl
