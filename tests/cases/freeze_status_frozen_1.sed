# Reads STATUS.FROZEN as 1; the freeze run must fail.
s/4'd0, cs_frozen, cs_busy/4'd0, 1'b1, cs_busy/
