# Supply connections

# Connect the supply pins of the cells that the last step added
global_connect
