Hand-off views of release 1.4
=============================

``make eco-views ECO=saturation THREADS=4`` wrote every view from the
saturation ECO's final and filled databases in run 32's clone (the same
digest as run 33's ECO database), with the scripts of commit 09e4684 and
the pin-order comparison of the commit after it, read each one back
against sign-off's timing of the same database, ran every damaged-copy
case of ``make views-fails``, and compared the LEF and the pin order with
the base's. The LEF is byte for byte the base's, and the pin order differs
only in its header line, which names the database it was read from.

Readback
--------

.. code-block:: text

   177 signal pins and VDD, VSS on TopMetal1 (22 VDD, 23 VSS straps) checked against build/eco/saturation/views/hatysa_eq.gds
   ABSTRACT PASS
   slow: the flat reference repeats sign-off on 436 of 436 port paths within 1 ps
   slow input ring_rst_n max fall against any: not compared, the flat block's paths (6.8207 ns) reach no register check
   slow input rst_n max fall against any: not compared, the flat block's paths (7.0235 ns) reach no register check
   slow: 1372 arc edges compared, 0 more timed in the model only
   slow clk fall insertion: model 0.8831 to 1.8002 ns, flat registers 0.8831 to 1.8002 ns
   slow clk rise insertion: model 0.8979 to 1.9803 ns, flat registers 0.8979 to 1.9803 ns
   slow ring_clk fall insertion: model 0.6091 to 0.8411 ns, flat registers 0.6091 to 0.8411 ns
   slow ring_clk rise insertion: model 0.7052 to 0.9574 ns, flat registers 0.7052 to 0.9574 ns
   fast: the flat reference repeats sign-off on 436 of 436 port paths within 1 ps
   fast input ring_rst_n max fall against any: not compared, the flat block's paths (7.1105 ns) reach no register check
   fast input rst_n max fall against any: not compared, the flat block's paths (7.1752 ns) reach no register check
   fast: 1372 arc edges compared, 0 more timed in the model only
   fast clk fall insertion: model 0.3782 to 0.7556 ns, flat registers 0.3782 to 0.7556 ns
   fast clk rise insertion: model 0.3795 to 0.8187 ns, flat registers 0.3795 to 0.8187 ns
   fast ring_clk fall insertion: model 0.2492 to 0.3411 ns, flat registers 0.2492 to 0.3411 ns
   fast ring_clk rise insertion: model 0.2860 to 0.3869 ns, flat registers 0.2860 to 0.3869 ns
   LIBERTY PASS
   39117 instances compared pin by pin, 177 ports against build/eco/saturation/views/hatysa_eq.lef, 4 SRAMs; 65467 fill cells in the one with supply pins
   NETLIST PASS
   SDC PASS: build/eco/saturation/views/hatysa_eq.func.slow.sdc
   SDC PASS: build/eco/saturation/views/hatysa_eq.func.fast.sdc
   SDC PASS: build/eco/saturation/views/hatysa_eq.shift.slow.sdc
   SDC PASS: build/eco/saturation/views/hatysa_eq.shift.fast.sdc
   func.fast: 1374 port arcs agree with the mode SDC within 1 ps (largest max -0.05 ps at output ring_out_data fall, min +0.04 ps at output scan_out[8] fall)
   func.slow: 1374 port arcs agree with the mode SDC within 1 ps (largest max -0.03 ps at input ring_in_frame rise, min +0.04 ps at input ring_in_data fall)
   shift.fast: 1372 port arcs agree with the mode SDC within 1 ps (largest max +0.05 ps at input snap_elem0_i[2] rise, min +0.04 ps at output scan_out[8] fall)
   shift.slow: 1372 port arcs agree with the mode SDC within 1 ps (largest max +0.03 ps at output ring_out_data fall, min +0.04 ps at input ring_in_data fall)
   SDC PASS: port slacks

Power report
------------

.. code-block:: text

   Typical corner (1.20 V, 25 C, capacitance x 1.00), mW
   
   run         clock tree   registers       logic       SRAMs     total     cells  of workload
   -------------------------------------------------------------------------------------------
   workload         9.707      21.704      12.842      27.190    71.442    44.252       100.0%
   idle             2.417       0.589       0.005       0.001     3.012     3.011         6.8%
   masked8          6.387      12.410       7.609       8.085    34.492    26.406        59.7%
   
   Slow corner (1.08 V, 125 C, capacitance x 1.12), mW
   
   run         clock tree   registers       logic       SRAMs     total     cells  of workload
   -------------------------------------------------------------------------------------------
   workload         7.936      18.294      10.445      22.384    59.058    36.674       100.0%
   idle             1.950       0.482       0.017       0.005     2.454     2.449         6.7%
   masked8          5.201      10.535       6.192       6.689    28.617    21.928        59.8%
   
   cells: standard cells, the total less the SRAMs; of workload: that figure against the workload's.
