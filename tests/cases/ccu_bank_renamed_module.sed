# the partition's module renamed, so that no netlist module matches the u_bank_n instances of the top
s/^module ccu_bank (/module ccu_bank_unplaced (/
