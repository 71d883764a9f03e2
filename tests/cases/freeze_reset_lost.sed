# Keeps CTRL.FREEZE through a configuration reset; the read in the first cycle after it must fail.
s/^      freeze <= 1'b0;$/      freeze <= freeze;/
