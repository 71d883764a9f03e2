# Loads the core's settings during a configuration reset; the frozen core must unfreeze and fail.
s/^    .enable      (copy_load | ~rst_n),$/    .enable      (copy_load | ~rst_n | ~cfg_rst_n_core),/
