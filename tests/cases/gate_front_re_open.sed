# Ties the solver's front grid read request to 1, so the front grid SRAM is read and clocked at every edge of a solve; the grid access check must fail.
s/^\( *front_re *<= *\)1'b0;/\11'b1;/
s/^\( *front_re *<= *\)read_front;/\11'b1;/
