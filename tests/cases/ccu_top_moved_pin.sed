/^  PIN egress_data\[0\]$/,/^  END egress_data\[0\]$/s/LAYER M[0-9]/LAYER M2/
