# Open chain 3 at its output buffer
s/\(scan_output_buffer_3 (\.A(\)[^)]*)/\11'b1)/
