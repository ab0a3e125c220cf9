# Placement timing repair

# Repair setup with placement parasitics, before detailed placement legalizes the changes. Only the
# worst tenth of the violating endpoints is worked on, for at most 500 iterations, since the tree and
# routing move every path again; hold waits for the clock tree.
estimate_parasitics -placement
repair_timing -setup -repair_tns 10 -max_iterations 500 -skip_last_gasp -verbose
report_tns
report_wns
