Clean checkout
==============

Run 10 is ``make signoff THREADS=4 SIGNOFF_ARGS=--record`` in a fresh
clone of commit fe43858, with an empty build folder. The scripts are run
9's, with the floorplan check's fix for delay cells in the chains and the
pending rows removed. The flow took 25 minutes from synthesis to GDS, the
sign-off command 18 minutes and the project's own checks about 5.

Synthesis, every stage's database and the final database came out with the
same SHA-256 digests as run 9's (final.odb ``2693689701e6d203...``), so
the flow repeats exactly at this thread count. The streamed GDS differs in
its header dates only.

.. code-block:: text

   SIGNOFF PASS hatysa_eq: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   FLOORPLAN CHECK PASSED
   SCAN PASS
   idle / workload = 8.9% (at most 15%): PASS
   masked8 / workload = 63.9% (at most 65%): PASS
   POWER PASS
   make signoff: every part passed

``lock`` was not applicable in the clone, which has no copy of the locked
limits beside it to compare with, and ``record`` was not applicable
because this run wrote runs/signoff.csv. Both are judged in the release
run on the same database in the working checkout. The full verdict lines
and the own checks' output are in signoff_run10.txt.

Run 11
------

After the last change to the release (commit beec1d2), ``make signoff
THREADS=4 SIGNOFF_ARGS=--release`` ran again in a fresh clone. The final
database had the same digest as runs 9 and 10, sign-off with the release
bars passed, and so did every own check:

.. code-block:: text

   SIGNOFF PASS hatysa_eq: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   FLOORPLAN CHECK PASSED
   SCAN PASS
   idle / workload = 8.9% (at most 15%): PASS
   masked8 / workload = 63.9% (at most 65%): PASS
   make signoff: every part passed

``lock`` is again not applicable in the clone. The release run in the
working checkout judged it (runs/signoff_release.txt). The test command,
``.ci/run`` with an empty HOME, passed at the same commit in a fresh clone
(8 steps, about 10 minutes).

Run 12
------

Commit d7f1a39 renamed the SRAM clock setting (``sram_clock_lead`` to
``sram_clock_advance``) and the field of the tap report, which changes the
inputs of every stage's digest but no value. ``make signoff THREADS=4
SIGNOFF_ARGS=--release`` in a fresh clone of that commit rebuilt every
stage, and the final database again had the digest of runs 9 to 11
(``2693689701e6d203...``):

.. code-block:: text

   u_bank_0.u_sram.u_macro tapped from delaynet_52_clk, 170 um away, arrival 1.887 ns, ahead by 0.442 ns
   SIGNOFF PASS hatysa_eq: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   idle / workload = 8.9% (at most 15%): PASS
   masked8 / workload = 63.9% (at most 65%): PASS
   make signoff: every part passed

A later commit reworded one comment in the bank port's RTL. Synthesis of
the changed RTL wrote a netlist of the same digest as runs 9 to 12
(``39b897a1697e9de9...``), and every later stage reads only that
netlist's content, so the layout is unchanged. The RTL freeze covers
function, and this change has none.
