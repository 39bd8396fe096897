# ROUTED REPAIR
# Setup and hold are repaired on extracted parasitics of the routed top, in
# both modes at both corners, and each round is routed and extracted again.
# A round that ends worse is taken back. Hold is aimed 10 ps high: at a
# margin of 3 ps the flow read +6.0 ps at FF where sign-off read -0.9 ps.
repair_routed_timing -extract_args "-ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules" \
    -setup_margin 5 -hold_margin 10 -rounds 4
