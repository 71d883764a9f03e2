# Moves the first inverter input on net _00001_ to net _00002_ in a renamed hand-off netlist; the name check must fail on that line.
0,/ (\.A(_00001_),$/s// (.A(_00002_),/
