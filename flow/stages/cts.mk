# Clock tree settings

# Build the tree on an M5 wire model without the SRAM clock pins, then hang those ahead of the bank
# registers and repair timing against the re-read constraints
export PRE_CTS_TCL = $(FLOW_DIR)/cts/before_tree.tcl
export BANK_CLOCK_PIN = clk
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts/repair_timing.tcl
export FLOW_SDC = $(FLOW_DIR)/constraints/flow.sdc

# Repair hold to 10 ps beyond the 8 ps uncertainty, for the spread between the flow's estimate
# and sign-off's extraction
export HOLD_SLACK_MARGIN = 10
