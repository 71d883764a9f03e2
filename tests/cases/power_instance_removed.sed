# Removes the first hold buffer from a sign-off power table; the power groups must fail on a database instance without a row.
0,/^hold[0-9]\+\t/{//d}
