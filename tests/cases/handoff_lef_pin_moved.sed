# Moves pix_in_valid 1 um into the block in a hand-off LEF; the GDS check must fail on its pin shape and label.
/^  PIN pix_in_valid$/,/^  END pix_in_valid$/{
s/ 126\.276 / 125.276 /
s/ 126\.36 ;/ 125.36 ;/
}
