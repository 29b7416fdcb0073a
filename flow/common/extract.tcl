# Extraction orders every routed net's wire in the database and drops the router's patches, so the
# route sessions extract a saved copy in a session of this kind and read back only the SPEF.
read_db $::env(EXTRACT_DATABASE)
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
