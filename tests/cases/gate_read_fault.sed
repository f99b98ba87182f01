# Crossing buffer read clock gate closed while sum_ready is low
s/^        \.read_gate_enable (read_gate_enable),$/        .read_gate_enable (read_gate_enable \& sum_ready),/
