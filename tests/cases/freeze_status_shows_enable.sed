# Reports the applied ENABLE as FROZEN; the freeze run must fail.
s/assign st_frozen = settings.freeze;/assign st_frozen = settings.enable;/
