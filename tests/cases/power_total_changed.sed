# Puts a 1 in front of the figure power_mw of a sign-off report.json, so 100 mW above the table; the power groups must fail on the total.
s/^\(  "power_mw": \)\([0-9]\)/\11\2/
