# Supply connections

# Join new cells to the supplies
# Buffers from placement and repair come without supply connections, so apply the grid's rules again.
global_connect
