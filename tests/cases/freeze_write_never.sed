# Never writes CTRL.FREEZE, so no copy can freeze the core; the freeze run must fail.
/^      freeze <= 1'b0;$/,/^      freeze <= reg_wdata\[2\];$/s/end else if (settings_write && hit_ctrl) begin/end else if (1'b0) begin/
