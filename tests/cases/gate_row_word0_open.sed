# Sets the reset term of the first row-buffer word's gate to 1, so that gate opens at every edge; the row-buffer check of the gates must fail.
s/\.enable\( *\)(group_enable | !rst_n),/.enable\1(group_enable | (k == 0) | !rst_n),/
