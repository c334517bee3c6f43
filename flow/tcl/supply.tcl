# ==============================================================================
# supply.tcl  supply pins of cells that a step has added
# ==============================================================================

# Buffers from timing-driven placement and repair come without supply
# connections, and the rules stored with the grid give them theirs
global_connect
