# Floorplan settings

# The outline fixed at RTL freeze: the square core that 46% utilization gave the frozen netlist
# (standard cells with scan flip-flops plus SRAMs), inset 2.16 um, which puts the core corner on both
# the row and the M4 track grid. Later netlists keep it, since a core sized from utilization grows
# with the netlist.
export DIE_AREA = 0 0 300.201 300.201
export CORE_AREA = 2.16 2.16 298.041 298.041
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
