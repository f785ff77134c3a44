Hand-off views of release 1.3
=============================

``make views views-fails FLOW=build/flow/run25 VIEWS_OUT=build/views25
THREADS=4`` wrote every view from run 25's final and filled databases (a
copy of the clean run's flow folder), with the view scripts of commit
1ce2c36, and read each one back. The flat reference was checked against
the release run's sign-off timing of the same database. The first attempt,
in the clean clone with its own scripts, stopped in the SDC readback on
152 unclocked register pins, all of them spare flops; commit 1ce2c36 leaves
those pins out of check_setup's lists and counts them, as the flow's own
check does.

Readback
--------

.. code-block:: text

   177 signal pins and VDD, VSS on TopMetal1 (22 VDD, 23 VSS straps) checked against build/views25/hatysa_eq.gds
   ABSTRACT PASS
   slow: the flat reference repeats sign-off on 436 of 436 port paths within 1 ps
   slow: 1372 arc edges compared, 0 more timed in the model only
   slow clk rise insertion: model 0.8976 to 1.9775 ns, flat registers 0.8976 to 1.9775 ns
   fast: the flat reference repeats sign-off on 437 of 437 port paths within 1 ps
   fast: 1372 arc edges compared, 0 more timed in the model only
   fast clk rise insertion: model 0.3794 to 0.8178 ns, flat registers 0.3794 to 0.8178 ns
   LIBERTY PASS
   39117 instances compared pin by pin, 177 ports against build/views25/hatysa_eq.lef, 4 SRAMs; 65467 fill cells in the one with supply pins
   NETLIST PASS
   func.slow: 1374 port arcs agree with the mode SDC within 1 ps (largest max -0.02 ps at output scan_out[8] fall, min +0.04 ps at input scan_in[8] fall)
   func.fast: 1374 port arcs agree with the mode SDC within 1 ps (largest max -0.05 ps at input ring_in_frame fall, min +0.04 ps at input scan_in[0] fall)
   shift.slow: 1372 port arcs agree with the mode SDC within 1 ps (largest max -0.01 ps at output ring_out_frame rise, min -0.04 ps at output ring_out_data rise)
   shift.fast: 1372 port arcs agree with the mode SDC within 1 ps (largest max -0.05 ps at input ring_in_data fall, min +0.04 ps at input scan_in[0] fall)
   SDC PASS: port slacks

At the slow corner the flat reference compared 436 port paths against 437
at the fast corner: the reset inputs' paths reach no register check there
and are reported as not compared. run25_arcs.txt (written by the Liberty
readback) lists the worst ten arcs of each kind at both corners. The power
report of the views gives the slow-corner ratios: idle 6.5% and eight
masked 59.7% of the workload's standard-cell power (6.7% and 59.6% at the
typical corner by the report's own grouping; ``make power-ratio`` reads
6.6% and 59.5%).

Failing cases
-------------

``make views-fails`` refused every damaged copy: ``every view check
refused its damaged copy``.
