read_lef $::env(GATEWAY_KIT)/lef/asap7_tech_1x_201209.lef
read_lef $::env(GATEWAY_KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $::env(GATEWAY_KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $::env(LINK_LEF)
read_def $::env(GATEWAY_DEF)

# Cells are drawn from about 0.25 um a pixel, and the supply mesh would
# cover them. The picture is halved afterwards.
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Tracks/Pref false} -display_option {{Tracks/Non Pref} false} $::env(GATEWAY_PNG)
