# Hatysa-EQ ECO settings
# A driver over its limit after routing keeps its loads within this distance
# and hands the rest to a buffer beside it.
set eco_buffer sg13g2_buf_8
set eco_near_um 100

# Clock gates whose enables come from the snapshot handshake pins and whose
# registers are not port registers. A gate is clocked about 0.8 ns before
# its registers, and the resizer leaves gating checks alone, so a gate whose
# enable still misses by less than a buffer's delay gets that buffer in
# front of its clock pin, which moves its registers' clock by the same.
# Run 38 missed by 0.012 ns into the fresh flags' gate, whose registers
# feed only the edge-0 settings and their own next value.
set eco_delayed_gates {u_control.u_fresh_gate.u_cell}
set eco_gate_delay_buffer sg13g2_buf_2
