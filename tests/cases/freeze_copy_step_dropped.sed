# Solves at the copy step whatever the applied FREEZE; the frozen frames must change the grid and fail.
s/end else if (solve_ok & !settings.freeze) begin/end else if (solve_ok) begin/
