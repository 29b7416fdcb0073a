2s/^[^\t]*/u_front.no_such_cell/
