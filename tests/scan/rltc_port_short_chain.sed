# Take chain 7 around its core_clk segment
/scan_lockup_7_2 (/,/;/s/\.D([^)]*)/.D(scan_lockup_7_1_out)/
