# holds the request valid of every bank high in the request crossbar, so each bank reads in every idle cycle
s/assign bank_valid\[b\] = init_busy | (|want);/assign bank_valid[b] = init_busy | 1'b1;/
