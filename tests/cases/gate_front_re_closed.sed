# Ties the solver's front grid read request to 0, so no solve reads the front grid while it writes the back grid; the grid pair count must fail the workload run.
s/^\( *front_re *<= *\)read_front;/\11'b0;/
