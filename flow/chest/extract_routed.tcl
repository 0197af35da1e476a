# Extraction of the routed top in a session of its own, since extraction
# leaves the router's patches out of the database. The via resistances come
# with the database from the flow's session, where the libraries set the units.
read_db $::env(EXTRACT_DB)
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
