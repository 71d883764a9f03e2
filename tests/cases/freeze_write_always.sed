# Loads CTRL.FREEZE from the write data bus in every cycle, which is zero outside a write; the freeze run must fail.
/^      freeze <= 1'b0;$/,/^      freeze <= reg_wdata\[2\];$/s/end else if (settings_write && hit_ctrl) begin/end else if (1'b1) begin/
