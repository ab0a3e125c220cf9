# Floorplan settings

# Size a square core for 46% utilization, counted as standard cells with scan flip-flops plus SRAMs.
# A margin of 2.16 um puts the core corner on both the row and the M4 track grid.
# The scan replacement runs before the core is sized, so that its larger flip-flops count.
export CORE_UTILIZATION = 46
export CORE_ASPECT_RATIO = 1
export CORE_MARGIN = 2.16
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan/scan_replace.tcl

# Synchronizer first stages, which stay out of the scan chains
export SCAN_EXCLUDE = *sync/meta*

# SRAM banks, their channels and the keep-out at the northeast corner
export BANK_MACRO = fakeram7_256x256
export BANK_CHANNEL_UM = 30
export BANK_CHANNEL_DENSITY = 50
export KEEPOUT_UM = 25
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan/macros.tcl

# Power grid
export PDN_TCL = $(FLOW_DIR)/floorplan/pdn.tcl
