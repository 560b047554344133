# Fanout limit for placement repair

# The flow's own SDC copies come from write_sdc, which drops the
# constraints' set_max_fanout, so the limit is set again here.
set_max_fanout 32 [current_design]
