# Drops the reset of pix_out_valid in ltm_pixel.sv, so the output stays unknown while the core reset is asserted; the reset check must fail.
/^ *pix_out_valid <= 1'b0;$/d
