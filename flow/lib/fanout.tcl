# Fanout limit for design repair
set_max_fanout $::env(MAX_FANOUT) [current_design]
