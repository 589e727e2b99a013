source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] corners.tcl]

read_views
read_db $::env(EXTRACT_DB)
extract_corners $::env(EXTRACT_SPEF)
