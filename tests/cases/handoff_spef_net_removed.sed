# Removes the first net from a hand-off SPEF; the read-back check must fail on a loaded net without parasitics.
0,/^\*END$/{/^\*D_NET /,/^\*END$/d}
