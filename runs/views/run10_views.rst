Hand-off views of run 10
========================

``make views FLOW=build/flow/run9db VIEWS_OUT=build/views_run9`` wrote every
view from run 9's final database, whose digest equals run 10's (the
clean-checkout run), and read each one back. From an empty folder it took
about 7 minutes at 4 threads, 4 of them in the gate-level runs of the power
bench.

Readback
--------

.. code-block:: text

   177 signal pins and VDD, VSS on TopMetal1 (45 straps) checked against build/views_run9/hatysa_eq.gds
   ABSTRACT PASS
   slow setup: largest difference +0.238 ns at snap_first (3.3% of its period)
   slow hold: largest difference +0.236 ns at snap_elem0_i[2] (3.2% of its period)
   fast setup: largest difference +0.102 ns at snap_first (1.4% of its period)
   fast hold: largest difference +0.080 ns at snap_elem0_i[2] (1.1% of its period)
   684 port slacks compared, within 5% of the clock period
   LIBERTY PASS
   39067 cells of 51 kinds in both netlists, 4 SRAMs; 60959 fill cells in the one with supply pins
   NETLIST PASS
   SDC PASS: build/views_run9/hatysa_eq.func.sdc
   SDC PASS: build/views_run9/hatysa_eq.shift.sdc

``make views-fails`` was run on run 8's views, where each readback refused
its damaged copy (a pin moved to Metal3 and one renamed, a TopMetal2 box,
1 ns added to the ``snap_sum_i`` setup arcs, one buffer removed, a port
renamed, two pin-order lines swapped). It was not repeated on these views.

The timing models give the input ports up to 0.24 ns more setup and hold
slack than the flat block at the slow corner, because write_timing_model
leaves the 5% derates out of its setup and hold arcs. The standalone SDCs
count their port delays from the mean clock arrival: clk 2.241 ns at the
slow corner and 0.975 ns at the fast one, ring_clk 0.933 ns and 0.395 ns.

Power
-----

From hatysa_eq.power.rpt, in mW, with activity from the gate-level VCDs of
the workload, idle and eight-masked runs:

======== ========== ========== ========= ======= ====== ====== ===========
Corner   Run        Clock tree Registers Logic   SRAMs  Cells  Of workload
======== ========== ========== ========= ======= ====== ====== ===========
typical  workload   29.983     21.874    12.876  27.190 64.734 100.0%
typical  idle       5.247      0.565     0.005   0.001  5.818  9.0%
typical  masked8    19.288     13.496    8.612   8.087  41.395 63.9%
slow     workload   23.853     18.546    10.454  22.384 52.852 100.0%
slow     idle       4.195      0.465     0.017   0.005  4.678  8.9%
slow     masked8    15.356     11.507    6.995   6.691  33.858 64.1%
======== ========== ========== ========= ======= ====== ====== ===========

The typical figures are about 1.6% below those of ``make power-ratio`` on
the same VCDs, because the report reads the flow platform's typical
Liberty and power-ratio reads the kit's, which is a later revision. The
ratios agree. The SRAM figures rest on the memory's own Liberty tables and
are estimates.
