# Sets the partial-valid term of the solver multiplier's result gate to 0, so the gate opens only in reset; the pipeline check of the gates must fail.
s/\.enable\( *\)(partial_valid | !rst_n),/.enable\1(1'b0 | !rst_n),/
