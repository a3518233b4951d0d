# GDS of the final database, with the cells' own layouts

set untimed 1
set from_db $::env(PREVIOUS_DIR)/final.odb
source [file join [file dirname [info script]] load.tcl]
source $::env(GDS_HOOK)
