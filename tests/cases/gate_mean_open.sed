# Holds the clock gate of u_mean open, so its SRAM is clocked in idle cycles; the memory clock check must fail.
s/^module ltm_sram_256x128 (/module ltm_sram_256x128 #(parameter bit STUCK_OPEN = 1'b0) (/
s/\.enable\( *\)(ce),/.enable\1(ce | STUCK_OPEN),/
s/^\( *\)ltm_sram_256x128 u_mean (/\1ltm_sram_256x128 #(.STUCK_OPEN(1'b1)) u_mean (/
