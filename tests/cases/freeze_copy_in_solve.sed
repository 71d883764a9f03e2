# Offers the copy during a solve as well; the grid of the solve that meets a FREEZE request must change.
s/ | state == SEQ_COPY_OPEN);$/ | state == SEQ_COPY_OPEN | state == SEQ_SOLVE);/
