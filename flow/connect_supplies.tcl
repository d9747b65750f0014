# Supply connections of new cells

# Connect the buffers that placement and repair have just added
global_connect
