Run 42: status pacing trials for the part-load receive rate
=============================================================

Release 1.2 receives 2,820 to 2,860 Mb/s at seeds 1 to 5 while this block
sends at part load (design review E22), against the 2,900 Mb/s that the
specification asks for in each direction whatever the other carries. Its
status pacing holds a frame byte in an idle pair only after 31 lane cycles
without a payload pair, so a transmit side at part load sends a status byte
in nearly every marker, frames last about 165 lane cycles, and the next
frame replaces the grants of the channels that the far end did not reach in
time. The replaced grants stay counted as outstanding for up to five quarter
windows, so the block reports those channels HUNGRY or SATISFIED and the far
end runs short of credit.

This run tried three pacings in tx_word, on release 1.2's RTL (commit
a191423), each with the testbench built once and the workloads run at seeds
1 to 5 (``make bench-one RUN="test=NAME +seed=N"``). All three send a frame
byte, in an idle or a payload pair, only when a received marker has released
it or when it is due, 17 lane cycles after the last status byte less that
byte's lateness:

- flag: one release flag, set by any received marker;
- kept releases: up to two releases kept, one taken by each byte (commits
  ca8dcd0 to 51dbef7, with the derivation, the flow-control models and the
  unit test brought to it);
- lapse: as kept releases, but the second release lapses when one of this
  block's markers leaves without a byte (not committed).

Receive rate at client RX, Mb/s, seeds 1 to 5 (goal 2,900):

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Run
     - Release 1.2
     - Flag
     - Kept releases
     - Lapse
   * - workload, sent
     - 2902, 2905, 2901, 2898, 2907
     - 2895, 2893, 2893, 2900, 2899
     - 2902, 2906, 2898, 2903, 2904
     - 2902, 2906, 2898, 2903, 2904
   * - workload, received
     - 2910, 2911, 2910, 2903, 2910
     - 2901, 2900, 2903, 2906, 2903
     - 2910, 2912, 2906, 2910, 2910
     - 2910, 2912, 2906, 2910, 2910
   * - workload_one_sided
     - 2904, 2903, 2904, 2905, 2892
     - 2904, 2903, 2904, 2905, 2892
     - 2898, 2890, 2889, 2883, 2895
     - 2892, 2890, 2897, 2897, 2890
   * - workload_short_tx
     - 2854, 2834, 2841, 2832, 2849
     - 2909, 2907, 2908, 2898, 2908
     - 2900, 2898, 2888, 2894, 2888
     - 2900, 2898, 2888, 2894, 2888
   * - workload_spaced_tx
     - 2843, 2840, 2860, 2820, 2826
     - 2897, 2885, 2897, 2910, 2903
     - 2901, 2893, 2903, 2906, 2902
     - 2903, 2905, 2898, 2905, 2896

Every variant lengthened the frames at part load from about 165 to 520 to
530 lane cycles and cut the grants replaced unspent (16-byte bursts: 1,051
of 3,064 blocks to 676 of 2,784 at seed 1; spaced packets: 1,027 of 3,268 to
559 of 2,904), and each raised the part-load rates by 40 to 70 Mb/s. None met
every goal. The flag kept the one-sided figures but took the two-sided
transmit rate, which sign-off's bench judges, to 2,895 at seed 1. Kept
releases kept the two-sided figures but shortened the one-sided frames from
532 to about 515 lane cycles, and the one-sided rate fell below 2,900 at
every seed. Lapse changed nothing with this side loaded and moved the
one-sided figures among seeds.

The one-sided rate follows the far end's idle pairs: 30 to 34 in the window
with release 1.2 and the flag, 54 to 108 with kept releases. Frames shorter
than one round of the far end's bursts (about 544 lane cycles) leave grants
unspent, the far end then sends idle pairs, and each idle pair's marker
releases a byte, which shortens the frames again. A byte sent when due takes
no release, so the next marker releases one more. The pacing alone therefore
trades one load against another. A change that removes the cause is to
retire a replaced grant once its replacing frame has been applied at the
far end, rather than after five quarter windows, which needs the status
engine and the flow-control models; it was not tried.

Release 2.0 keeps release 1.2's pacing, and E22 stays open with
workload_short_tx and workload_spaced_tx as listed misses. The kept-releases
commits stay in the history through merge commit fce59e3, which takes none
of their changes.

Checked on the kept-releases variant and not carried into the release: the
transmit path unit test's pacing check, brought to the variant, passed and
failed with ``+pace_gap=18`` and on release 1.2's RTL; status_phase, credit
and dip2 passed at seed 1; of the flow-control models, the must-fail
variants failed as meant, the one-channel pass variant passed, and the
two-channel pass variants gave no verdict within 600 to 900 s, so they
proved nothing. The independent review of release 2.0 ran the kept-releases
pacing in its own simulations and found rule B and the frame bounds kept
(design review E49). Not run for any variant: sign-off, synthesis or
layout.
