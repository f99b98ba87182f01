# Credit summary with its limit and blocks fields swapped
s/^        credit_summary = {12'd0, 4'd0, credit_vl, credit_limit, credit_blocks,$/        credit_summary = {12'd0, 4'd0, credit_vl, credit_blocks, credit_limit,/
