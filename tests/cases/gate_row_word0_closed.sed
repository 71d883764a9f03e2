# Keeps the first row-buffer word's gate closed outside reset while the other words shift; the row-buffer check of the gates must fail.
s/\.enable\( *\)(group_enable | !rst_n),/.enable\1((group_enable \&\& k != 0) | !rst_n),/
