R36: cycles a search node on the RTL
====================================

The plan gave a match's length only by the throughput model's formula, about
32n + 136 + 12(n - 61)/4 cycles for n nodes at 8 lanes. R36 measures the RTL.
``tests/node_cost/run.sh`` builds the whole top on the control bench with a
probe bound into it, and runs five cases written by
``tests/node_cost/make_cases.py`` and the office and corridor test cases. Every
case's grid is uniform (200 in every cell of every level), so every bound ties
and the search prunes nothing. In ``merged`` every point lies on the prior
cell, so all eight lanes ask for one word in every cycle, and in ``row`` lane l
reads column word l mod 4 of one row, whose four words lie in four banks.
``offgrid`` puts every point off the grid, so no bank is read. The probe counts
a request as refused when its word differs from the word that its bank's
arbiter granted. Every run ends in TEST PASS, so each result equals the model's.

=========  ======  =============  ==============  ========  ===================
Case       Nodes   SEARCH_CYCLES  Cycles a node   Refused   Model's own run
=========  ======  =============  ==============  ========  ===================
merged15   5,101   181,027        35.49           0         175,975 (34.50)
row15      5,101   181,027        35.49           0         175,975
merged4    1,361   48,411         35.57           0         47,055
merged1    341     12,243         35.90           0         11,895
offgrid15  5,101   178,505        34.99           none      175,975
office     1,952   8 matches      41.16           129,118   36.80 a node
corridor   2,576   4 matches      39.88           114,963   37.00 a node
=========  ======  =============  ==============  ========  ===================

SEARCH_CYCLES = 32n + 14B + 155 fits the three merged cases exactly, with
B = (n - 1 - 4A)/4 batches of four children at A angles, which is (n - 61)/4 at
15 angles. Every coarse candidate is scored 32 cycles after the one before it.
The model's own run of the same cases fits 32n + 10B + 143. Of the 14 cycles a
batch, 2 run from the last score to the next command, 1 waits for the even
point-read cycle, 5 run from the point read to the first lookup and 6 from the
last lookup to the score, less 1 of overlap; the model counts 2 and 5 for the
last two. The rotator writes each rotated word pair 14 cycles after its raw
read in every case (240 of 240 pairs at 15 angles), where the plan said twelve
and the model (``rotate_latency``) still takes 12, so the model's match start
is two cycles early. The model was not changed.

On the office and corridor cases the RTL takes 41.2 and 39.9 cycles a node,
against 36.8 and 37.0 in the model with conflicts and 34.9 without. The figures
went into the plan's Lookup rate section, and the rotator's 14 cycles into its
Match sequence. Output: ``r36_node_cost.txt``. The probe was not run on
netlists, and the figures hold for 8 lanes only.
