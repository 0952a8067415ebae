.. ============================================================================
.. power_rails.rst - power by group, channel rails and the IR trial
.. ============================================================================

====================================================================
Run record: power by group and the rails in the macro channels
====================================================================

Runs 66 to 70 examine the routed databases of releases 2.1 and 3.0, the two
products, in the working build folder. No release was built again for them:
the final DEFs that they read are byte for byte those of the release build of
run 64, and no final DEF, GDS or row of runs/signoff.csv changed. The sign-off
command's power and IR checks stay the judges of every release. Nothing here
repeats them.

1 Power by group
================

Run 66 is ``make power-groups``. The routed netlist of each release runs the
testbench's workload run in the simulator, built in two states with SAIF
tracing, once traced from its start and once over its last 250 clk cycles.
Each run took about 12 minutes on one thread, and the four ran side by side.
The workload passed on both netlists and ended at 20,414.235 ns in both
traces, so the idle window is the same run's tail. The power session reads
the routed DEF, the hand-off SPEF at SS and the SAIF, and splits each
instance's power by group::

   annotated          100.00 % of 204631 pins
   origin saif        202344 pins
   origin clock         2287 pins
   group              cells       mW
   macros                 20    31.374
   clk_tree_ahead        669     2.752
   clk_tree_behind       844     1.547
   ...
   total                        46.922

The pins with the clock's own activity are those of the ungated clk and
ring_clk networks, which the timer takes from the clocks. The integration
notes, section 8.1, give the tables of both releases on the workload and at
idle. ``make check-power-groups-cases`` ran its two bad inputs, and each
stopped the script::

   hold_renamed: Error: ... power_groups: group hold_buffers has no instance
   cell_as_tap: Error: ... the groups add up to 46.525655 mW, the session to 46.921993 mW

2 The difference from sign-off
==============================

Run 67 ran the session of run 66 by hand with other inputs, to find why it
reads 0.07 mW more than sign-off. Table 1 gives the figures.

.. table:: Table 1. Session and sign-off power, workload at SS, runs 64 to 67 (mW)

   ============================ ============ ============ ============ ============
   Figure                       2.1 session  2.1 sign-off 3.0 session  3.0 sign-off
   ============================ ============ ============ ============ ============
   internal, hand-off SPEF      9.262        9.336        9.147        9.225
   switching, hand-off SPEF     5.265        5.122        5.273        5.122
   total, hand-off SPEF         47.111       47.045       46.922       46.853
   internal, sign-off's SPEF    9.256        9.336        9.142        9.225
   switching, sign-off's SPEF   5.119        5.122        5.120        5.122
   total, sign-off's SPEF       46.960       47.045       46.764       46.853
   ============================ ============ ============ ============ ============

With the parasitics that sign-off extracted for its runs, the switching power
agrees within 0.003 mW, so the simulations give the same activity and the
hand-off SPEF carries about 3% more wire capacitance than sign-off's
extraction. Compared instance by instance with the instance table of run 65,
release 3.0's remaining 0.08 mW is internal power, 0.157 mW lower in the clk
tree and 0.07 mW higher in registers and combinational logic. Sign-off's
copies of the sequential views, which drop a condition on the clock gate's
arc, gave the same figures as the kit's. The slews at the tree's pins in the
two sessions were not compared, and the cause of that remainder was not
found.

3 Rails in the macro channels
=============================

Run 68 is ``make rail-channels``, which lists every follow-pin rail segment
that a macro or its halo cuts in a routed DEF, with its via stacks from M5.
The specification, section 7, gives the counts of both releases. Between two
stacks of a segment no point is farther than 2.7 um from a stack, half the M5
pitch, as in the open core. Every larger figure lies at a segment end::

   channel  VDD       530      0    128    402      0     (release 2.1, stacks 0, 1, 2, 3+)
   VDD     51      2.43-34.29  125.766  136.296  10.530   5.502  131.268(6), slab u_slab.g_bank[10] to slab u_slab.g_bank[11]

In release 2.1 the VDD strap at x = 125.868 um stands 0.1 um inside the
channel between slab banks 10 and 11, and its stack's M2 pad would overhang
the rail end by 2 nm, so the grid stage leaves the stack out. It keeps it in
17 rows, where the rail was drawn 6 nm longer, for a reason that was not
found. The channel between banks 2 and 3 repeats this, and the grid stage's
log reports the matching removals on VSS. Release 3.0 has two or more stacks
on 95% of its channel rails. ``make check-rail-channels-cases`` stopped the
script on a DEF without stacks (``no via stack from M2 to M5``).

4 The IR trial's 3.95%
======================

Run 69 traced the 3.95% that the IR trial read on release 2.1's routed
database (Run record: release 3.0, the smaller outline, section 3). The
clock activity is not the cause. The trial gives clock nets their clock's
activity, and the clock buffer at the worst point drew 0.0311 mW in the trial
against 0.0315 mW on the workload. The cause is that, with the Liberty views
loaded, the solver adds each instance's Liberty power at the trial's activity
to the power that the trial sets on it. A minimal session with the LEFs and
the DEF alone and the workload's power per instance read 2.34%. The same with
the Liberty views read 4.58%, and with the views and no power set 14.1 mV
from 29.4 mW, and the first and last add up to the second within 0.001 mV at
every one of the 375,445 instances. The trial therefore solved about 76.5 mW
while it reported 47.05 mW.

The trial now finds each instance's power with the Liberty views, keeps the
clock drivers at their own power, scales the rest and writes them with the
layers' resistance to a file, and a second run solves from that file without
the views. Table 2 gives its figures before and after.

.. table:: Table 2. IR trial, worst drop on VDD and VSS, runs 60 and 69

   ======================== ============== ==============
   Database                 Before         After
   ======================== ============== ==============
   release 2.1, routed      3.95%, 3.90%   2.35%, 2.34%
   release 2.1, placed      2.50%, 2.35%   1.50%, 1.45%
   release 3.0, placed      2.42%, 2.30%   1.44%, 1.44%
   ======================== ============== ==============

On the routed database the worst point is still the one-stack rail between
slab banks 10 and 11, where the rails take 53% of the drop. By hand, with
27.9 ohm/um for M1 and M2 in parallel and 19.0 ohm for the stack, that rail
drops 8.9 mV at its end on the workload's current. ``make spare-trial-ir``
and ``make compact-trial-ir`` ran the mended rule on the placed databases,
and ``make check-trial-ir-cases`` stopped the solve on a power file without
layer resistance. The placed databases have no clock tree, so each clock
gate carries its whole gated net's power at one point there, which is
pessimistic. Release 2.1's sign-off output of run 64 was read to compare the
trial's inputs and its result at the same instance, and nothing of its IR
check was copied, run or tested.

5 make ci
=========

Run 70 is make ci in a clean clone with an empty HOME at the commit that
records runs 66 to 69. It passed in 21 min 27 s (1,287 s) at 8 threads a
stream, with no other run beside it,
and its last line was that of the spare cases::

   check-spares-cases: 7 bad inputs fail as they must, 3 not run

make ci takes no part of the new reports, which need routed databases.

6 What failed or stayed open
============================

* The first two ``make power-groups`` runs stopped. The power session wrote
  its log over the workload run's log, whose end time the idle trace reads,
  and make deleted the simulation binaries and traces as intermediate files.
  Both were mended before run 66.
* The idle power leaves out the macros, whose specification gives full-load
  figures only.
* 0.08 mW of internal power in the clk tree differs from sign-off's for a
  cause not found (section 2).
* Release 2.0's routed DEF was not read for the rails. It shares release
  2.1's grid stage.
* The repeated-code report of the change lists two pairs of six lines of
  the same shape: the bad-input loops of the trial and rail cases, and the
  design reading of the power split and the IR trial. They were left as
  they are.
