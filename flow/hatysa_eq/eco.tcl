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
# The active settings' gate is the one left in control, and its registers
# feed only the edge-0 settings and their own next value.
set eco_delayed_gates {u_control.u_active_gate.u_cell}
set eco_gate_delay_buffer sg13g2_buf_2

# Free-running port registers whose own leaves clock them about 0.5 ns ahead
# of the gated port registers. Run 41 read tap_valid and tap_first 0.530 ns
# before the port registers' mean, against a window of 0.5 ns.
set eco_delayed_registers {tap_valid* tap_first*}

# Buffers of the high-fanout trees (resets, test inputs) that repair left at
# a small size. Run 39's reset tree had sg13g2_buf_1 stages of up to 1.5 ns
# transition, within Liberty's 2.5 ns limit, and missed recovery at the
# port's tap registers by 0.75 ns. A buffer slower than the first limit is
# sized to the first master, one slower than the second to the second.
set eco_slow_buffer_ns {0.4 1.0}
set eco_slow_buffer_masters {sg13g2_buf_4 sg13g2_buf_8}

# Clock buffers with a load pin slower than this at the slow corner take the
# next size. It stands for sign-off's 150 ps at the typical corner, where
# run 39's slews at the far pins of a leaf were 0.75 of the slow corner's.
# Run 39 had two gated leaves at 184 ps, loaded further by the antenna
# diodes of their routed wires.
set eco_clock_slew_ns 0.19
set eco_clock_sizes {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}

# Buffers of the reset trees
set eco_reset_buffer sg13g2_buf_4
