source constraints/ccu_top.eight_bank.sdc

# the OCV derates taken out again, as if the mode had lost them
unset_timing_derate
