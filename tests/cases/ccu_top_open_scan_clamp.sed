# the clamp on the first scan chain of u_bank_6 made a buffer, so the unpowered bank's unknown reaches scan_out[12]
/^ AND2x[0-9]*_ASAP7_75t_R \\u_clamp_6\.g_bit\[135\]\.u_and /{
s/^ AND2x[0-9]*_/ BUFx2_/
n
/^ *\.B(/d
}
