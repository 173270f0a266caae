Growth of the completion-bound miss with the row siblings
=========================================================

``tests/cases/pairs_growth/run.sh`` at commit ``7bdf292`` (RTL and bench of
``57908fb``): the bench is built once with a plusarg that sets the number of
row siblings in the reorder case ``pairs`` on slice 0 (16 in the bench, the
specification's stated pattern), and ``+test=reorder +seed=5`` runs once per
count. Each run ended ``BENCH PASS``; the figure is the case's own
``reorder_pairs_latency_max``, the largest latency of the 16 next-in-domain
completions of other domains that arrive on the four links behind the
siblings. The case is reported, not checked, in every run, as in the bench.
The script's log is ``build/pairs_growth/siblings_N.log``; the build ran
beside the top's whole run ``top_signoff_4`` (two build jobs), the runs after
it, about 10 s each.

::

  siblings  reorder_pairs_latency_max
         4  8
         8  9
        12  10
        16  11
        24  13
        32  14
        40  14
        48  14
        56  14
  pairs_growth: PASS

The tags of the measured completions and their latencies, from the runs'
notes (tag:latency):

* 4 siblings: every one 5 to 8.
* 16 siblings: 8 to 11, the bench's figure (the same tags and latencies as
  the bench's ``test=reorder``).
* 32 siblings: 12 to 14, every one of the 16 above 8.
* 56 siblings: 13 and 14 for all 16.

Reading:

* Up to 4 siblings (one group on the four links) the bound holds. Each
  further group of four adds about one cycle, as the specification's
  *Remaining pattern* expects: the group's eight data flits arrive in three
  cycles while pairs 2 and 3 write six, so the lanes fall two flits behind
  per group.
* From 32 siblings on the figure stays at 14. The lanes' four entries and
  the band's four credits a lane are then full, and the band holds the
  links' further flits off before their header's cycle 0, where the latency
  is counted from. The rest of the backlog waits outside the block.
* The largest count that the case can take on one slice is 59 (its tags,
  fillers and probes must fit in 256). The run at 64 fails the bench (only
  256 of 273 requests reach the fabric), and so does the script, which
  shows it failing on a bad input:

::

  $ tests/cases/pairs_growth/run.sh 64
  siblings  reorder_pairs_latency_max
  64: FAIL, the run did not pass, see build/pairs_growth/siblings_64.log
  BENCH FAIL cycle 9659: only 256 of 273 requests of slice 0 reached the fabric
  pairs_growth: FAIL, 1 of 1 runs failed

(exit status 1).

What it changes: the open item of ``signoff/pending`` keeps the bench's
figure, 11 cycles for the specification's 16 siblings, since
``completion_latency_max`` is defined over the bench's runs. The same
pattern with 32 or more siblings, inside the envelope as well, reaches 14
cycles, and the README, the review table (F9) and the specification list
that figure beside it.
