# Clock tree settings

# Build the tree on an M5 wire model without the SRAM clock pins, then clock each SRAM from its own
# buffer ahead of the bank registers and repair timing against the re-read constraints
export PRE_CTS_TCL = $(FLOW_DIR)/cts/before_tree.tcl
export BANK_CLOCK_PIN = clk
export BANK_CLOCK_LEAD = 40
export BANK_CLOCK_BUFFER = BUFx24_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts/repair_timing.tcl
export FLOW_SDC = $(FLOW_DIR)/constraints/flow.sdc

# Repair hold to 10 ps beyond the 8 ps uncertainty, for the spread between the flow's estimate
# and sign-off's extraction
export HOLD_SLACK_MARGIN = 10

# Skip the stock metrics report, which takes ten minutes a stage at this size
export SKIP_REPORT_METRICS = 1
