# Blocks seen lose the reset term
s/seen_load\[vl\] = ~rst_n;/seen_load[vl] = 1'b0;/
# Held results lose the tick term
s/ | (tick & (|(pending & ~expired)));/;/
# BTH2 lanes lose the pick of lane 7
s/wire load_bth2 = |pick_bth2;/wire load_bth2 = |pick_bth2[6:0];/
# Loss count loses the clear
s/\.enable      (~core_rst_n | loss_clear | loss_left),/.enable      (~core_rst_n | loss_left),/
# Bus registers open a cycle late, with the read data's strobe
s/\.enable      (prt_take),/.enable      (prt_stage),/
# qp_base loses the reset term
s/\.enable      ((bus_write & (bus_address == 12'h003)) | ~prt_rst_n),/.enable      (bus_write \& (bus_address == 12'h003)),/
# Error counters lose the clear
s/wire        load = ~rst_n | clear | (increment/wire        load = ~rst_n | (increment/
# Hit counts lose the clear
s/wire count_load = ~rst_n | clear | (|hit);/wire count_load = ~rst_n | (|hit);/
