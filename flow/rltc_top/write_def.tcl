# rltc_top DEF for the picture

read_db $::env(IN_ODB)
write_def $::env(OUT_DEF)
puts "write_def: $::env(OUT_DEF)"
