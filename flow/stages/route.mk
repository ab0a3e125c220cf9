# Routing and finishing settings

# Connect the supplies of cells added by routing repairs, and give M8 and M9 the extraction rules'
# resistance, which the platform leaves at zero and which stops the drop analysis (PSM-0021)
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/place/connect_supplies.tcl
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/route/top_layers_rc.tcl

# Skip the stock metrics report, which takes ten minutes a stage at this size
export SKIP_REPORT_METRICS = 1
