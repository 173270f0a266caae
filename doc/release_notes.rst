Trinidad-FRG release notes
==========================

After 1.0
---------

These changes follow the tag ``v1.0`` on the same RTL, constraints and
layouts. They are not a release.

* The bench has two reorder cases aimed at the response queue,
  ``releases`` (a release held in the response register while a second
  one is reserved) and ``slots`` (a successor that only a queue slot names),
  on every slice in ``test=reorder``. The top's mutants check now catches
  the two response-queue survivors of ``top_signoff_3`` (``top_record_3``,
  28 of 30 and 20 of 20), and every planted fault is caught
  (``runs/planted_mutants_2.rst``).
* ``frg_slice`` passed a whole run again with the cases on slice 0
  (``slice_signoff_7``, ``SIGNOFF PASS``, record 51 of 51) and with the
  cases on every slice (``slice_signoff_8``, commit ``7885233``,
  ``SIGNOFF PASS``, record 51 of 51).
* The top's bench-dependent checks passed on the new bench
  (``top_record_2``, ``top_record_3``), and its whole run
  ``top_signoff_4`` (commit ``7bdf292``) ends ``SIGNOFF OPEN`` on the
  completion bound alone, every other check passing with the figures of
  release 1.0.
* The slice's hand-off timing views are written from the sign-off SPEF.
  Every port arc of both levels is within the 15 ps tolerance, 10.5 ps at
  most for the slice (``runs/handoff_4.rst``), which closes the hand-off
  item below.
* The completion bound's miss was measured for more row siblings than the
  bench's 16 (``runs/pairs_growth_1.rst``): 8 to 14 cycles for 4 to 56,
  14 from 32 on. Three further structures were costed and not built
  (specification, *Reorder-buffer pair choice*).
* Still open: the completion bound of ``pairs``, the survivors' proof of
  the sign-off command, and the bench's run time, now 41 to 52 s in the
  sign-off runs.

Release 1.0
-----------

Release 1.0 is tagged ``v1.0``; its sign-off runs are committed in
``8c27f58``. It hands over ``frg_slice`` and
``frg_top`` on the layouts of commit ``82df347``, as rebuilt from the
sources by a clean checkout of ``1d17f4b`` with an empty ``build/``. The
later commits change documents, runs, the hand-off make file's run names
and options and the bench's planted faults, not the RTL, the constraints, the flow or the
bench. The release goes out with the open items below.

Signed off
~~~~~~~~~~

* ``frg_slice``: ``SIGNOFF PASS`` under the release bars
  (``slice_signoff_6``, ``signoff run signoff/frg_slice.toml --release``),
  the record check comparing all 47 figures with ``runs/signoff.csv``, and
  in the whole run ``slice_signoff_5``.
* ``frg_top``: not signed off. Its release run ``top_signoff_3``, the top's
  whole run on these layouts, passes every check (record 50 of 50, drc on
  702 windows, IR 1.49% and 1.58% against 2%) but the goal
  ``bench_completion_latency_max``, 11 cycles against 8, which is the open
  row of ``signoff/pending``. The release bars allow nothing open, so the
  run ends ``SIGNOFF FAIL``.
* Before the release runs, ``top_record_1`` renewed the top's rows of
  ``runs/signoff.csv`` (``--only ... --record``), which were still those of
  the previous RTL.

What it contains
~~~~~~~~~~~~~~~~

* The RTL of both levels with the completion unit's one-cycle wait for a
  same-cycle successor (review F7, commit ``f12b66e``).
* The testbench, which checks the completion bound in every run, with the
  ``holds`` case of ``test=reorder`` (commit ``6daba9a``).
* Layouts of both levels at commit ``82df347``: setup +24.4 ps and hold
  +9.8 ps at the slice, setup +53.6 ps and hold +8.6 ps at the top; flat
  timing of all eight slices with the top clean (``flat_timing_3``).
* Hand-off views built from these layouts (``runs/handoff_2.rst``, manifest
  in ``runs/handoff/MANIFEST.txt``); they equal the GDS and DEF of both
  release runs (``runs/handoff_3.rst``).
* ``doc/integration.rst`` on these layouts: pins, clocks per corner
  (``clock_arrival_1``), power and IR per rail, scan, registers,
  limitations.

Open
~~~~

* The completion bound in the reorder case ``pairs``: 11 cycles against 8
  (review F9, listed in ``signoff/pending``). Under the release bars this
  open item fails the top's run.
* Two mutant survivors of the top's release run in the response queue
  that a port can show and the bench does not reach yet; their planted
  patches make ``tests/cases/mutants/run.sh`` fail (``tb/README.rst``,
  ``runs/planted_mutants_1.rst``).
* The sign-off command's equivalence proof of mutant survivors did not run
  at either level (its mapper stopped on an internal assertion), so the
  survivors' outcomes rest on the reasoning in ``tb/README.rst``.
* The slice's slow Liberty view times ``scan_in[0]`` 16.1 ps away from the
  layout, against the hand-off check's 15 ps.
* The bench's runs take 35 to 45 s together in the sign-off runs, against
  the 40 s above which the command notes that its gate-level and mutant
  checks slow down.
* The limitations listed in ``doc/integration.rst``.

Signed off before
~~~~~~~~~~~~~~~~~

The previous RTL was signed off at both levels: ``frg_slice`` by
``slice_signoff_3`` (commit ``05f23d0``) and ``frg_top`` by ``top_signoff_2``
(commit ``7efce18``), both ``SIGNOFF PASS`` with the goals.
