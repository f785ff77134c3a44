# Hatysa-EQ ECO settings
# A driver over its limit after routing keeps its loads within this distance
# and hands the rest to a buffer beside it.
set eco_buffer sg13g2_buf_8
set eco_near_um 100
