# rltc_top final report setup

# Give the mesh layers their resistance
# The platform's RC table stops at M7, and the supply analysis refuses a
# grid with straps of no resistance. The figures are the extraction
# rules' own for M8 and M9.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
