# Cut chain 5 between u_port1 and u_port2
/ u_port2 (/,/;/s/\\scan_between_12\[5\] /1'b0/
