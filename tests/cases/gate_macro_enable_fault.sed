# Register file write enable held high, which only the test enable exposes
s/^        \.wen_in    (write_enable),$/        .wen_in    (1'b1),/
