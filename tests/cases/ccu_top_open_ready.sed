# the data input of the s_axis_tready register left open, so that s_axis_tready is unknown after reset
/^ SDFHx[0-9]*_ASAP7_75t_R \\u_front\.u_ingress\.s_axis_tready\$_SDFF_PN0_ /,/\.D(/ s/\.D([^)]*)/.D(open_ready_data)/
