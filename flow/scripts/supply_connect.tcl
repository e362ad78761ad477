# Supply connection

# Connect the supplies of the cells that repair has added
global_connect
