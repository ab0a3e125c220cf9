# Top layer resistance

# Give the power-only layers the extraction rules' sheet resistance before the final report
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
