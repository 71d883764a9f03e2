# Reads STATUS.FROZEN as 0; the freeze run must fail.
s/4'd0, cs_frozen, cs_busy/4'd0, 1'b0, cs_busy/
