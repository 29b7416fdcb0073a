# the clamp on count_corrected of u_bank_5 made a buffer, so the unpowered bank's unknown reaches the error counter
/^ AND2x[0-9]*_ASAP7_75t_R \\u_clamp_5\.g_bit\[133\]\.u_and /{
s/^ AND2x[0-9]*_/ BUFx2_/
n
/^ *\.B(/d
}
