s/u_bank_7}/u_bank_8}/
