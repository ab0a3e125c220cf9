# Jungfrau-CE flow configuration

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# Design
export DESIGN_NAME = jungfrau_ce
export DESIGN_NICKNAME = jungfrau_ce
export PLATFORM = asap7
DESIGN_JSON ?= $(PROJECT_DIR)/design.json
export VERILOG_FILES := $(shell python3 $(PROJECT_DIR)/scripts/design_files.py $(DESIGN_JSON))
export SDC_FILE = $(FLOW_DIR)/constraints/flow.sdc

# SRAM views
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib

# Libraries, LVT first for flip-flops, clock buffers and ties
export ASAP7_USE_VT = LVT SLVT

# Repair setup at the slow corner and hold at the fast one
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Keep synthesis off DFFHQx4, which has no scan twin. The platform resets this list, so it is overridden.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# Signals route on M1 to M7, and M8 and M9 carry only the power grid
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Settings by stage
include $(FLOW_DIR)/stages/synth.mk
include $(FLOW_DIR)/stages/floorplan.mk
include $(FLOW_DIR)/stages/place.mk
include $(FLOW_DIR)/stages/cts.mk
include $(FLOW_DIR)/stages/route.mk
