# make eco-record's timing comparison on run 31 (the patch with the trunk-slot clock for lane 1), engine report against sign-off of the same database
check  group              engine       func      shift
setup  asynchronous        1.500      1.500          -
setup  clk                 0.320      0.323     18.224
setup  path delay         -0.270      5.947      1.710  apart
setup  ring_clk           22.260     22.272     17.272
hold   asynchronous        0.800      0.803          -
hold   clk                 0.120      0.123      0.123
hold   ring_clk            0.300      0.287      0.287
COMPARE PASS: every class within 0.050 ns of sign-off's func, 1 apart
