# Holds the write clock gate of u_lbuf open, so its register file port is clocked in idle cycles; the memory clock check must fail.
s/\.enable\( *\)(wen),/.enable\1(1'b1),/
