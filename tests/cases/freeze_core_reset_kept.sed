# Keeps the applied FREEZE through a core reset; STATUS after the core reset must fail.
s/^\( *\)settings <= '0;$/&\n\1settings.freeze <= settings.freeze;/
