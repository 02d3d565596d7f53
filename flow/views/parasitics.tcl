read_db $::env(VIEW_DATABASE)

# ASAP7 ships one extraction rule set and no corner variants of it, so this one extraction is
# written out for every corner
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(VIEW_FILE)
