# Adds a load on a port that does not exist to a hand-off SDC; the read-back check must fail on the name that matches nothing.
$a set_load -pin_load 5 [get_ports pix_out_alpha]
