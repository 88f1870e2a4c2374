# Estimates at a stage take the extraction rules, so that they foretell the
# extracted layout. With the layer values alone, the top's global-route slack
# read up to 0.56 ns below sign-off on long compounder paths.
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
