# Keeps every row-buffer word's gate closed outside reset; the row-buffer check of the gates must fail.
s/\.enable\( *\)(group_enable | !rst_n),/.enable\1(1'b0 | !rst_n),/
