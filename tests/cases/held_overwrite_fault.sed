# Held results open at every arrival and load without their hold, so a
# later over-limit packet replaces the held result
s/| (|(~pending & arriving)) |/| (|arriving) |/
s/end else if (~pending\[vl\]) begin/end else if (~pending[vl] | arriving[vl]) begin/
