# Ties the front grid's access enable to 1, so the front grid SRAM is read and clocked at every edge; the grid access check must fail.
s/^\( *assign front_ce *= *\)solver_active ? front_re : grid_re;/\11'b1;/
