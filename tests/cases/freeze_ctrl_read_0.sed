# Reads CTRL.FREEZE as 0; the freeze run must fail.
s/{freeze, update_pending, enable}/{1'b0, update_pending, enable}/
