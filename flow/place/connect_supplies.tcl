# Supply connections

# Connect the supply pins of the cells that placement and repair added
global_connect
