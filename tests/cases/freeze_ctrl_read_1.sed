# Reads CTRL.FREEZE as 1; the freeze run must fail.
s/{freeze, update_pending, enable}/{1'b1, update_pending, enable}/
