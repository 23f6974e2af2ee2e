# Registers whose next state the release 1.2 patch changes (regular expressions
# on the synthesized names). The new registers are found by name.
u_regs\.response_data\[([0-9]|1[0-5])\]\$.*
