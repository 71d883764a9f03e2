# Solves at the copy step only while frozen; the freeze run must fail.
s/end else if (solve_ok & !settings.freeze) begin/end else if (solve_ok \& settings.freeze) begin/
