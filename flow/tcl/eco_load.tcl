# ==============================================================================
# eco_load.tcl  opens ECO_SOURCE for a timing session of the ECO
# ==============================================================================

# The corners of CORNERS with their Liberty, the database and distinct cell
# and net names
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)
source [file join [file dirname [info script]] final_names.tcl]
