# The first escaped bus net of the name map renamed, so that no net of the
# netlist matches it
0,/\\\[/{
/\\\[/s/$/_renamed/
}
