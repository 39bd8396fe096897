# ROUTED EXTRACTION
# The routed top is extracted for the timer in this session, so that the
# mean clock arrival that the mesh budgets count from is that of the
# extracted tree rather than of the global routes.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
