# Holds the clock gate of u_mv open, so its SRAM is clocked in idle cycles; the memory clock check must fail.
s/\.enable\( *\)(ce),/.enable\1(1'b1),/
