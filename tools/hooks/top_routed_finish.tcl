# ROUTED FINISH
# A second call of the routed repair, after the capture flops that miss
# setup have their SLVT twins and the late registers' leaves their delay
# buffers: it mends the hold that these took, routes a round for any gain,
# and at the end of a narrow setup miss shortens late nets that go round
# and moves the clocks of late registers.
repair_routed_timing -extract_args "-ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules" \
    -setup_margin 5 -hold_margin 10 -rounds 2 -all_gains
