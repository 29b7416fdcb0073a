# four-bank constraints with the egress budgets taken from a north queue register, whose clock the clamps stop
source [file join [file dirname [info script]] ccu_top.four_bank.sdc]
set stopped [get_pins -hierarchical {u_column_1.u_north_queue.g_entry[1].value[38]*/CLK}]
set_output_delay 530 -clock clk -reference_pin $stopped [get_ports egress_*]
