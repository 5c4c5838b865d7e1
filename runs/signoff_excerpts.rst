Sign-off report excerpts
========================

Short excerpts of the sign-off command's output, as printed. Notes that
list single mutants, and the long lists of checks not run, are left out.

Bench, mutants and early sign-off
---------------------------------

From the CI run at commit c63f224, in a clean clone with no lock folder
beside it (so lock reads N/A there; it passes in the checkout).

.. code-block:: text

   ci: sign-off lock, design and bench of conv_partition
   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  design       14 of 14 items passed, 8 s
   PASS  bench        13 of 13 items passed, 36 s
   figures: bench_pair_cycles=16 bench_mac_lanes=64
   ci: sign-off lock, design and bench of razorbill
   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  design       14 of 14 items passed, 8 s
   PASS  bench        11 of 11 items passed, 60 s
   figures: bench_ingest_events_per_kcycle=1000 bench_pair_cycles=16 bench_mac_lanes=64 bench_mbist_cycles=20607 bench_config_stall_link_cycles=1190
   ci: sign-off mutants of conv_partition
   PASS  mutants      2 of 2 items passed, 119 s
   ci: sign-off mutants of razorbill
   PASS  mutants      2 of 2 items passed, 525 s
   ci: early sign-off of conv_partition on build/conv_partition/6_place.def
   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  placement    2 of 2 items passed, 16 s
   PASS  exceptions   3 of 3 items passed, 165 s
   PASS  constrained  33 of 33 items passed, 165 s
   PASS  sdc          38 of 38 items passed, 166 s
   figures: timed_endpoints=50760 exceptions=14 excepted_endpoints=72
   ci: early sign-off of razorbill on build/razorbill/6_place.def
   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  placement    2 of 2 items passed, 19 s
   PASS  constrained  33 of 33 items passed, 124 s
   PASS  exceptions   3 of 3 items passed, 125 s
   PASS  sdc          40 of 40 items passed, 125 s
   figures: timed_endpoints=60104 exceptions=33 excepted_endpoints=30646 max_delays_ns=30.741

Coverage
--------

Run on its own, at commit d425d8f for the partition and e037a52 for the
top.

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 67 s
   PASS  coverage     3 of 3 items passed, 71 s
