# Hatysa-EQ settings of the ECO stage's closing rounds

# Rounds of repair and routing after the ECO stage's own. Each round costs
# a detailed route of the changed nets, about ten minutes at eight threads.
set eco_close_rounds 3

# A driver whose load, or a pin whose transition, is at or over this share
# of its limit at either corner is repaired. The ECO stage's extraction read
# the same load as sign-off's at run 42's worst driver (304.8 fF against 300),
# and the ECO stage's report, which prints 10 fF steps, showed it as 0.30 pF
# at the limit. A tenth of the limit covers that and the new wires that a
# round's repairs bring, as the resizer's margins do in the ECO stage.
set eco_close_cap_share 0.90
set eco_close_slew_share 0.90

# Setup slack at the slow corner that the rounds keep. Sign-off's extraction
# leaves the metal fill out, and extracted as ground the fill took up to
# 0.100 ns from run 42's paths with less than 0.4 ns of slack (0.077 ns on
# its worst, u_lane_0.tap_saturated). The margin covers that with room for
# the rounds' own estimates, which leave the wires of a resized cell's nets
# out until the next extraction.
set eco_close_setup_ns 0.15

# Hold slack, at either corner, under which a round repairs hold. The ECO
# stage repairs hold to its own margin. The flow's constraints leave
# test_mode and scan_en free, which leaves -0.005 ns at the fast corner on
# run 42's snap_elem1_q[4] to gen_lane_1.u_lane_1.x_q[4], a path whose
# hold both sign-off modes fix by case analysis (+0.008 ns in func). A
# trial that repaired it to 0.03 ns buffered the snapshot port's inputs
# beside the clk port, and the rerouted wires raised the clk port net's
# load by 2.4 fF and every register's clock arrival by 5 ps. The rounds
# therefore repair hold only where one of their own changes takes it below
# this bound.
set eco_close_hold_ns -0.010

# A register under the setup margin gets a buffer in front of its clock pin
# when the paths from it keep this much setup slack and every input this
# much hold, at either corner. One buffer delayed run 43's
# u_lane_0.tap_saturated by about 0.08 ns at the slow corner.
set eco_close_clock_buffer sg13g2_buf_2
set eco_close_clock_setup_room 1.0
set eco_close_clock_hold_room 0.25
set eco_close_clock_buffers 2
