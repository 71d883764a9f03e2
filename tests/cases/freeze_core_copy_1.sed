# Copies FREEZE into the core as 1; the freeze run must fail.
s/^\( *\)settings <= settings_cfg;$/&\n\1settings.freeze <= 1'b1;/
