# REACHABLE ENDS
# Setup repair stops at the worst end by default, and the port legs left
# every other failing end unrepaired behind it. The setting is kept in the
# database, so later stages repair every end within reach too.
set_opt_config -close_reachable 1
