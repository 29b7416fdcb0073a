# switched row
# with the clamps on, the pass input of every clamp cell is low, so no output of the unpowered banks 4 to 7 reaches always-on logic or a port
# The case goes ahead of the port budgets, whose reference register must be one that the clock still reaches. The clamped
# enables stop the clock at the north column queues' clock gates, and one of those registers was taken in top run 9.
set_case_analysis 0 [get_pins *u_clamp_*u_and/B]

source [file join [file dirname [info script]] ccu_top.eight_bank.sdc]
