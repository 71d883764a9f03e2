# Holds the read clock gate of u_sums open, so its register file port is clocked in idle cycles; the memory clock check must fail.
s/\.enable\( *\)(ren),/.enable\1(1'b1),/
