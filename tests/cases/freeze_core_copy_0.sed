# Copies FREEZE into the core as 0; the freeze run must fail.
s/^\( *\)settings <= settings_cfg;$/&\n\1settings.freeze <= 1'b0;/
