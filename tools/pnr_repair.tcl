# laypnr stops setup repair early once its worst end looks out of reach (RSZ-9960)
# and leaves the other failing ends as they are. This has it close those too.
set_opt_config -close_reachable 1
