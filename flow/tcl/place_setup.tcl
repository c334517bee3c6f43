# ==============================================================================
# place_setup.tcl  routing capacity seen by the placer
# ==============================================================================

# Routability-driven placement reads the global router's layer settings,
# which the floorplan database does not keep
source $::env(FASTROUTE_TCL)
