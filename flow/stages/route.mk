# Routing and finishing settings

# Connect the supplies of cells added by routing repairs, and give M8 and M9 the extraction rules'
# resistance, which the platform leaves at zero and which stops the drop analysis (PSM-0021)
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/place/connect_supplies.tcl
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/route/top_layers_rc.tcl

# Repair at global route to 10 ps of setup and of hold margin beyond the uncertainties. On Run 10 the
# extraction moved critical endpoints by up to 7.5 ps of hold and 7.2 ps of setup (99th
# percentile), and the ECO stage's Vt swaps take the last few picoseconds on the routed database.
# A 15 ps hold margin put 4,642 endpoints into repair in Run 11, which was still adding buffers
# after 1,872 of them, with a scan input it could not fix.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10

# Repair slew at global route to 10% under each limit. Routed wires have come out slower than global
# route's estimate: three pins over 320 ps at SS on Run 11's routed database, and on Run 19's eight
# loads of one 70-load net at 321.8 ps at FF, where global route's repair had found none over and
# the ECO stage's Vt swaps had no faster driver left.
do-5_1_grt: export SLEW_MARGIN = 10

# Skip the stock metrics report, which takes ten minutes a stage at this size
export SKIP_REPORT_METRICS = 1
