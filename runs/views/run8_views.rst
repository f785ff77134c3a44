Hand-off views of run 8
=======================

``make views FLOW=build/flow/run9`` wrote every view from the routed
database of run 8 (folder build/flow/run9) into ``build/views`` and read each one back. From an empty
folder it took 7 minutes at 4 threads, of which 4 minutes went to the gate-level
runs of the power testbench.

Readback
--------

The four readbacks passed, and ``make views-fails`` saw each of them, and the
pin order check, refuse a damaged copy of its view::

    177 signal pins and VDD, VSS on TopMetal1 (45 straps) checked against build/views/hatysa_eq.gds
    ABSTRACT PASS
    slow setup: largest difference +0.228 ns at snap_first (3.1% of its period)
    fast hold: largest difference +0.078 ns at snap_elem0_i[6] (1.1% of its period)
    684 port slacks compared, within 5% of the clock period
    LIBERTY PASS
    38142 cells of 52 kinds in both netlists, 4 SRAMs; 61595 fill cells in the one with supply pins
    NETLIST PASS
    SDC PASS: build/views/hatysa_eq.func.sdc
    SDC PASS: build/views/hatysa_eq.shift.sdc

The timing models give the input ports up to 0.23 ns more setup and hold
slack than the flat block at the slow corner. write_timing_model leaves the
5% derates out of its setup and hold arcs, and the chip's own derate on the
macro does not reach them. The clock-to-output arcs agree within 0.09 ns.

The standalone SDCs count their port delays from the mean clock arrival of
run 8: clk 2.284 ns at the slow corner and 0.994 ns at the fast one, ring_clk
0.934 ns and 0.398 ns.

Power
-----

Standard-cell and SRAM power in mW, from the gate-level VCDs of the
workload, idle and eight-masked runs:

======== ========== ========== ========= ======= ====== =========== ===========
Corner   Run        Clock tree Registers Logic   SRAMs  Cells       Of workload
======== ========== ========== ========= ======= ====== =========== ===========
typical  workload   29.241     21.929    12.444  27.190 63.615      100.0%
typical  idle       5.269      0.565     0.005   0.001  5.839       9.2%
typical  masked8    18.958     13.530    8.367   8.087  40.855      64.2%
slow     workload   23.258     18.590    10.120  22.384 51.967      100.0%
slow     idle       4.212      0.465     0.016   0.005  4.694       9.0%
slow     masked8    15.091     11.535    6.811   6.691  33.437      64.3%
======== ========== ========== ========= ======= ====== =========== ===========

The typical figures are 1.6% below those of ``make power-ratio`` on the same
VCDs (63.6 against 64.6 mW at full load), because the report reads the flow
platform's typical Liberty and power-ratio reads the PDK's, which is a later
revision. The ratios agree. The SRAM figures rest on the memory's own Liberty
tables and are estimates.
