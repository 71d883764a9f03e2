# Ties the scan input of the first scan flip-flop in a netlist low, which cuts its chain; the scan shift check must fail.
0,/\.SI(/s/\.SI([^)]*)/.SI(1'b0)/
