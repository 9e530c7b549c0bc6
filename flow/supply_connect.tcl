# Supplies of the cells that placement repair added
# Buffers inserted after the floorplan's global connection have open supply pins.
global_connect
