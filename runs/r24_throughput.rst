R24: lookup rate of the bench's workload against the throughput model
=====================================================================

.. code-block:: sh

   tests/throughput/run.sh [BUILD_DIR [SCANS [SEED]]]    # default build/t24_throughput 8 1

The command runs ``+test=workload`` of the testbench through the project's
simulator (``tools/simulate``, four threads) with a probe bound into the top
(``tests/throughput/csm_throughput_bind.sv``), then
``tests/throughput/throughput.py`` on the log (one thread). The probe prints the
grid beats, points, working configuration and result words that cross the
ports, and the state of every lane, the point feed and the search controller in
each core cycle. The script rebuilds the bench's eight jobs from those lines,
checks the reference model's result words against the RTL's, runs the
throughput model (``model/csm_rate.py``) on the same jobs and on its own office
workload, and sorts every lane-cycle between the first and the last result by
what the lane did. The RTL is commit 9067351, whose rtl/, tb/ and model/ are
those of 9961a0f, where the sign-off's bench run below was made. No RTL or
testbench file was changed.

The two figures
---------------

The testbench divides the points evaluated (node count times scan points) of
the results after the first by LANES times the core cycles between the first
and the last result. Every point of a scored candidate counts, off-grid points
included, and each is one lane retire in the RTL: the probe counts 411,392
retires in the window, which equals the bench's points evaluated. The
throughput model's 86% (the plan, section Lookup rate, and R6 of the design
review) uses the same definition on its office workload, four scans with
the rate over the three intervals (86.0%; the corridor workload gives 86.5%).
``python3 model/csm_rate.py --lanes 8 --jobs 2`` reproduced both.

``signoff run signoff/bluegill_csm.toml --only design,bench -j 4 --out
build/signoff/t24_bench`` passed design and bench (16 of 16) with
``bench_lookup_rate_pct=74``::

    workload: 8 scans, 411392 points evaluated after the first result, 8 lanes, 69482 cycles between first and last result
    FIGURE lookup_rate_pct 74

The probed run gives the same result cycles and words, and its probe trace is
byte-identical under the simulator that the sign-off uses for the bench and
under ``tools/simulate``. All
eight result words equal the reference model's for the rebuilt jobs, so the
model ran exactly the bench's workload. On those jobs the model gives 82.36%::

    RTL lookup rate    74.01 %  (FIGURE lookup_rate_pct 74)
    model lookup rate  82.36 %  on the same jobs, 62435 cycles between first and last result
    model lookup rate  86.03 %  on its own office workload (4 scans, nodes 265, 221, 285, 253)

The job sequence has no gaps of its own. Points are offered without gaps,
result_ready stays high, and the configuration polling never delays a start:
each match starts one cycle after the previous result, and the cycles with no
match running come to 4 per job.

Where the cycles go
-------------------

Lane-cycles of the seed-1 window (8 lanes by 69,482 cycles), with the
equivalent core cycles. The last two columns split the 12.0 points between
86.0% and 74.0%. The workload column compares the model on its office
workload with the model on the bench's jobs, and the RTL column compares the
model with the RTL on the bench's jobs, class by class, per lookup.

======================================  ===========  =========  =======  ========  ========  =====================================
Class                                   Lane-cycles  Cycles     Share    Workload  RTL lost  Where
======================================  ===========  =========  =======  ========  ========  =====================================
Lookups issued                          411,392      51,424.0   74.01%
Bank conflict                           41,092       5,136.5    7.39%    2.98      0.09      one word per bank a cycle,
                                                                                             ``csm_bank_arbiter.sv``
New entry not yet asking                26,940       3,367.5    4.85%    0         3.99      request register,
                                                                                             ``csm_lane.sv:216-243, 291-319``
Second granted word dropped             24,208       3,026.0    4.36%    0         3.59      one retire a cycle,
                                                                                             ``csm_lane.sv:198-207``
Ask again after a conflict              6,567        820.9      1.18%    0         0.97      asking entry not eligible,
                                                                                             ``csm_lane.sv:219-221``
Point feed                              8,889        1,111.1    1.60%    0.50      -0.54     ``csm_point_feed.sv:66``, lane input
Two candidates in flight                10           1.2        0.00%    0         0.00      ``csm_point_feed.sv:50``
Between nodes (score drain, decision)   28,934       3,616.8    5.21%    0.06      0.22      ``csm_score.sv:245``,
                                                                                             ``csm_search.sv:364-388``
Rotation (first angle)                  7,600        950.0      1.37%    0.12      -0.01     ``csm_search.sv:150-157``, rotator
Between jobs                            224          28.0       0.04%    0         0.03      ``csm_search.sv:421-431``,
                                                                                             ``csm_grid_loader.sv:117-135``
Total                                   555,856      69,482.0   100%     3.66      8.35
======================================  ===========  =========  =======  ========  ========  =====================================

The workload accounts for 3.7 points. The bench's seed-1 scene spreads each
candidate over more grid words than the office workload (86.0 distinct bank
words a candidate against 71.9, 13.9 in the busiest bank against 10.4), so the
model itself loses 9.8 lane-cycles per 100 lookups to bank conflicts against
5.6, and its scans are a little shorter (226.5 nodes against 256).

The RTL loses 8.4 points more than the model on the same jobs. The lanes'
issue loop alone costs 8.55 points, of which the point feed gives 0.54 back.
An entry that is chosen asks from the lane's request register in the next
cycle, and the granted word is read and compared in the cycle after that
(``csm_bank_arbiter.sv:55-76``), so a new entry retires two cycles after it
reaches the queue at best. An entry that is asking cannot be chosen again, so
it asks at most every other cycle, and after a lost arbitration it waits one
more cycle. A lane retires one hit a cycle, so a second granted word in that
cycle (on another bank, or the same word for another point) is dropped and
asked for again. The model's arbitration (``model/csm_rate.py:152-201``) lets
every lane ask for its oldest word on each bank and retire in the same cycle,
so it has none of these three classes. Bank conflicts themselves cost about
the same in both. The point feed stalls less in the RTL than in the model, and
the time between nodes is 0.2 points longer in the RTL. The two count that
time differently (the RTL slot waits for every point's byte before the score
is released, the model charges select, push, leaf and pop cycles), so only
their sum is compared.

Other seeds
-----------

The workload part changes sign with the scene, while the RTL part stays between
6.1 and 8.4 points (``tests/throughput/run.sh build/t24_throughput/scans8_seed2 8 2``
and likewise):

==================  =========  =======  ========  ========  ==================
Run                 RTL        Model    Workload  RTL lost  Issue loop
==================  =========  =======  ========  ========  ==================
8 scans, seed 1     74.01%     82.36%   3.66      8.35      8.55
16 scans, seed 1    74.79%     82.96%   3.07      8.17      8.27
8 scans, seed 2     79.40%     85.75%   0.27      6.35      6.12
8 scans, seed 3     81.05%     87.13%   -1.11     6.08      5.63
==================  =========  =======  ========  ========  ==================

Findings
--------

These are findings only, and no change was made or tried:

* The lane issue loop (``csm_lane.sv``) loses 5.6 to 8.6 points of the lookup
  rate against the model in every run: the two-cycle choose-to-compare
  latency, no second ask while an entry waits for its outcome, and one retire
  a lane a cycle with the second granted word dropped.
* The throughput model has no request register or read cycle in the lane loop,
  so it overstates the RTL by 6 to 8.4 points. Its 86% is not a prediction for
  this RTL.
* The bench's seed-1 scene is heavier on bank conflicts than the model's
  office workload, which costs 3.7 points in the model itself.

Not measured, and what failed
-----------------------------

Only the RTL at eight lanes was run, with no netlist, and the bind lists the
lanes one by one for eight lanes and a window of four. The model's classes come
from a recording subclass of its engine that the script defines. It cannot see
why an empty engine waits, so those cycles are sorted by the next candidate
that it takes (coarse or prior pose: rotation, else controller). The split
between score drain and controller is not comparable between the two, and only
their sum is. The corridor workload (86.5%) was not classified. A first attempt
to reproduce the RTL's rate by putting the RTL's lane issue loop into the model
gave 63.8% on the seed-1 jobs, not 74.0%. It was not found why, so that attempt
was left out of the script, and the RTL column rests on the probe alone. The
analysis script was seen to fail (exit 1) on a log with one result word
changed, on the sign-off's log without probe lines, and on a log with 21 grid
beats removed.
