# the data input of the clamp on scan_out[10] tied low, which breaks chain 10 of u_bank_5 at the clamp
/^ AND2x[0-9]*_ASAP7_75t_R \\u_clamp_5\.g_bit\[135\]\.u_and / s/\.A([^)]*)/.A(1'b0)/
