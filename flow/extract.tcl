# Extraction of a written database at the three corners, as the sign-off extracts:
# IN_DB names the database, EXTRACT_PREFIX the SPEF files' common part.
source flow/setup.tcl
read_db $in_db
extract_corners [env_or EXTRACT_PREFIX [file rootname $in_db]]
