# Takes a copy only between sequences; a FREEZE request from the frame's last lines must miss its copy step.
s/^\(  assign copy_allowed = rst_n & \)((state == SEQ_IDLE & !stats_in_progress & !frame_start) | state == SEQ_COPY_OPEN);$/\1(state == SEQ_IDLE \& !stats_in_progress \& !frame_start);/
