# Supply connection of new cells

# Connect the supply pins of the buffers that this step added
global_connect
