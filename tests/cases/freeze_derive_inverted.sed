# Solves after a copy only if the copy sets FREEZE; the freeze run must fail.
s/ & settings.enable & !settings.freeze) begin/ \& settings.enable \& settings.freeze) begin/
