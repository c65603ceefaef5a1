# ============================================================================
# pnr.mk    Layout stages run by laypnr
# ============================================================================

BUILD        ?= build
PNR_DIR      ?= $(BUILD)/pnr
PNR_NETLIST  ?= $(BUILD)/synth/psu.v
PNR_SDC      ?= constraints/psu_flow.sdc
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
PNR_THREADS  := 4

PNR_ENV = PNR_DIR=$(PNR_DIR) PNR_NETLIST=$(PNR_NETLIST) PNR_SDC=$(PNR_SDC) PLATFORM_DIR=$(PLATFORM_DIR)
LAYPNR  = $(PNR_ENV) laypnr -no_splash -threads $(PNR_THREADS) -exit

FLOW_COMMON = flow/setup.tcl $(PNR_SDC)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

.PHONY: floorplan scan-swap pdn place pnr-image check-floorplan

floorplan: $(PNR_DIR)/1_floorplan.odb
scan-swap: $(PNR_DIR)/2_scan_swap.odb
pdn:       $(PNR_DIR)/3_pdn.odb
place:     $(PNR_DIR)/4_place.odb

$(PNR_DIR)/1_floorplan.odb: flow/floorplan.tcl $(FLOW_COMMON) $(PNR_NETLIST)
	mkdir -p $(PNR_DIR)
	$(LAYPNR) -log $(PNR_DIR)/1_floorplan.log flow/floorplan.tcl

$(PNR_DIR)/2_scan_swap.odb: flow/scan_swap.tcl $(FLOW_COMMON) $(PNR_DIR)/1_floorplan.odb
	$(LAYPNR) -log $(PNR_DIR)/2_scan_swap.log flow/scan_swap.tcl

$(PNR_DIR)/3_pdn.odb: flow/pdn.tcl $(FLOW_COMMON) $(PNR_DIR)/2_scan_swap.odb
	$(LAYPNR) -log $(PNR_DIR)/3_pdn.log flow/pdn.tcl

$(PNR_DIR)/4_place.odb: flow/place.tcl flow/scan_stitch.tcl $(FLOW_COMMON) $(PNR_DIR)/3_pdn.odb
	$(LAYPNR) -log $(PNR_DIR)/4_place.log flow/place.tcl

# ----------------------------------------------------------------------------
# Picture and floorplan check
# ----------------------------------------------------------------------------

PNR_IMAGE_STAGE ?= 4_place

pnr-image: $(PNR_DIR)/$(PNR_IMAGE_STAGE).png

$(PNR_DIR)/%.png: $(PNR_DIR)/%.odb flow/layout_image.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) IMAGE_DEF=$(PNR_DIR)/$*.def IMAGE_FILE=$(abspath $@) \
	  openroad -no_init -no_splash -threads $(PNR_THREADS) -exit flow/layout_image.tcl

check-floorplan: $(PNR_DIR)/4_place.odb
	python3 scripts/check_floorplan.py $(PNR_DIR)/4_place.def \
	  --floorplan $(PNR_DIR)/2_scan_swap.def --chains $(PNR_DIR)/chains.txt --platform $(PLATFORM_DIR)
