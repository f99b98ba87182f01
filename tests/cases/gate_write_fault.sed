# Crossing buffer write clock gate closed for odd write addresses
s/^        \.enable      (write_enable),$/        .enable      (write_enable \& ~write_address[0]),/
