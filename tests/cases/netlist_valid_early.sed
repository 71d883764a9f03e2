# Feeds the pix_out_valid register of a netlist from the next state of s6_valid, so valid leaves one cycle early; the latency check must fail. Run with sed -z.
s/\(u_pixel\.pix_out_valid\$_[A-Z0-9_]* [^;]*\.D(\)[^)]*\(.*u_pixel\.s6_valid\$_[A-Z0-9_]* [^;]*\.D(\)\([^)]*\)/\1\3\2\3/
s/\(u_pixel\.s6_valid\$_[A-Z0-9_]* [^;]*\.D(\)\([^)]*\)\(.*u_pixel\.pix_out_valid\$_[A-Z0-9_]* [^;]*\.D(\)[^)]*/\1\2\3\2/
