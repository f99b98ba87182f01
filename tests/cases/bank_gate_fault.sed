# Drop the write-back term from every bank's clock gate enable
s/bank_clock_enable\[bank\] = clear_active | select0\[bank\] | select1\[bank\] | read_candidate\[bank\];/bank_clock_enable[bank] = clear_active | read_candidate[bank];/
