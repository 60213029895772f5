source $::env(VIEWS_PLATFORM)
read_db $::env(VIEWS_DB)

# extraction as in the flow's final report, with the corner's own rules
define_process_corner -ext_model_index $::env(VIEWS_RC_INDEX) $::env(VIEWS_CORNER)
extract_parasitics -ext_model_file $views_platform(RCX_RULES)
write_spef $::env(VIEWS_SPEF)
