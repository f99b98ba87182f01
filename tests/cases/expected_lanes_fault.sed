# The expected lane count loses its lowest bit, so PktLen + 1 is held in
# eleven bits and the count of a packet with PktLen 2,047 wraps to 0
s/wire \[11:0\] expected_lanes = /wire [11:1] expected_lanes = /
