# Sets the operand-valid term of the statistics multiplier's partial-product gate to 1, so the gate opens at every edge; the pipeline check of the gates must fail.
s/\.enable\( *\)(operand_valid | !rst_n),/.enable\1(1'b1 | !rst_n),/
