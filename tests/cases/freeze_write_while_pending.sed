# Lets a CTRL write change FREEZE while UPDATE reads 1; the discarded writes of the freeze run must show it.
/^      freeze <= 1'b0;$/,/^      freeze <= reg_wdata\[2\];$/s/end else if (settings_write && hit_ctrl) begin/end else if (take_write \&\& hit_ctrl) begin/
