# Crossing buffer output valid flag left out of its reset
s/^            output_valid <= 1'b0;$/            output_valid <= output_valid;/
