# Supply connection

# Connect the supply pins of the cells that the stage added, since buffers, resized cells and
# ties come without them
global_connect
