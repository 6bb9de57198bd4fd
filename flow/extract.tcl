# Parasitics of the filled database at the slow and fast corners, for the
# ECO stage's first round, in a session of its own: extraction drops the
# router's patches, so the session that edits the database must not extract
# before it writes.
set stage_name eco1
set input_db final/dfb.odb
source [file join [file dirname [file normalize [info script]]] corners.tcl]

extract_corners $stage_dir final_
