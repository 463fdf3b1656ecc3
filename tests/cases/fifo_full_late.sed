# Frame FIFO that judges fullness a cycle late

# Drop the write of the same cycle from the full flag, so that a write at DEPTH - 1 entries overruns
s/full <= (occupancy == LEVEL_WIDTH'(DEPTH)) | ((occupancy == LEVEL_WIDTH'(DEPTH - 1)) & write_accept);/full <= (occupancy == LEVEL_WIDTH'(DEPTH));/
