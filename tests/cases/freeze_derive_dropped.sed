# Solves after a copy whatever the copied FREEZE; the frame whose copy sets FREEZE must fail.
s/ & settings.enable & !settings.freeze) begin/ \& settings.enable) begin/
