# Synthesis hook, run on the design as read, before any optimization
# (SYNTH_CANONICALIZE_TCL). Both steps keep the RTL's register names and
# registers, so that the sign-off rtl check pairs every flip-flop of the
# final netlist with its RTL register.

# Map each register array to flip-flops at once. Kept as a memory through
# the coarse passes, an array whose words one clock edge writes together
# is widened: the five 46-bit words of the group-sum queue came out as one
# 184-bit word and one 46-bit word (queue[0][0..183] and queue[1][0..45]),
# and the rtl check could pair none of them. Mapped here, each word keeps
# its RTL name (queue[k][b]). The design has no array that should become a
# memory: its storage is the seven SRAM macros.
yosys proc
yosys memory_collect
yosys memory_map
yosys opt_clean

# The window former's lb_read and read_valid[0] are two registers with the
# same next state (both take the line-buffer request). Merged into one
# flip-flop named lb_read, the rtl check failed 1,315 registers: the merged
# one and the row streams' registers behind it. Kept apart, it passed.
# Keeping them costs one flip-flop.
yosys select -set twins alf_window*/w:lb_read alf_window*/w:read_valid?0?
yosys setattr -set keep 1 @twins %ci1
# Stop if the names no longer find exactly the two flip-flops
yosys select -assert-count 2 @twins %ci1 t:* %i
