# Takes STATUS.FROZEN from the next bit of the status snapshot (the GEOMETRY event); the freeze run must fail.
s/assign cs_frozen     = snapshot_cfg\[37\];/assign cs_frozen     = snapshot_cfg[36];/
