# Removes pix_out_valid from a hand-off LEF; the port check must fail against the netlists and the Liberty views.
/^  PIN pix_out_valid$/,/^  END pix_out_valid$/d
