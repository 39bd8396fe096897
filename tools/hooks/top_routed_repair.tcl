# ROUTED REPAIR
# Setup and hold are repaired on extracted parasitics of the routed top, in
# both modes at both corners, and each round is routed and extracted again.
# A round that ends worse is taken back.
repair_routed_timing -extract_args "-ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules" \
    -setup_margin 5 -hold_margin 3 -rounds 4
