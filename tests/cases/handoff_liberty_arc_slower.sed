# Adds 100 ps to the first column of every table of pix_out_valid in the slow-corner Liberty view; the timing check must fail at that port.
/^    pin("pix_out_valid") {$/,/^    pin("reg_ack") {$/s/^ \(values(\)\?"2/ \1"3/
