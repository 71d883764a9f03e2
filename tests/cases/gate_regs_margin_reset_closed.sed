# Drops the settings reset term of the MARGIN register's gate, so the gate stays closed in a configuration reset; the configuration reset check of the gates must fail.
s/\.enable\( *\)((settings_write & hit_margin) | ~settings_rst_n),/.enable\1((settings_write \& hit_margin) | 1'b0),/
