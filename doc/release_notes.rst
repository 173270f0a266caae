Trinidad-FRG release notes
==========================

After 1.0
---------

These changes follow the tag ``v1.0`` and are not a release. The RTL, the
bench and both layouts changed, so the figures of release 1.0 below belong
to the layouts of ``82df347`` only.

* Completion path (commit ``4cab8f1``): the response queue has six slots
  and the response register, sized for the arrival envelope, and a header
  that finds no slot goes to the reorder buffer instead of waiting at its
  lane head. The hold of a release's successor at its lane head is removed.
* Release chains (``5fda9e2``): a reorder-buffer completion that is done
  becomes the release candidate at its predecessor's grant, a chain
  candidate takes its slot ahead of the lanes, and its successor is named
  to the lane heads, so a release chain of one domain leaves one a cycle
  (it took five, then two after ``4cab8f1``) and a successor behind a
  single release meets the bound (``runs/envelope_2.rst``).
* Reset tree (``4ed0f2b``): ``release_n`` leaves from registers, so the
  band and the eight slice edges take the core reset at the same edge.
  ``l2_up`` falls three cycles after ``rst_n`` instead of two.
* Bench: the envelope cases run in the workload (``runs/envelope_1.rst``,
  ``runs/envelope_2.rst``). At the edge of the envelope, at the full link
  rate and behind a slice beyond its envelope they measure 8, 8 and 5
  cycles, against 9, 12 and 10 before; behind one release 6 and 5, three
  releases at once in cycles 6 to 8. The same-cycle follower case reaches
  the one-cycle wait again (``da948bc``), the reorder cases ``releases``
  and ``slots`` were rebuilt for the new queue (``ed5cb93``), and
  ``ready`` and ``late duplicates`` were added for two mutant survivors
  (``de2cf9c``). ``make reset-tree`` checks the reset tree, ``make
  lint-strict`` elaborates the RTL in a second, strict front end, and
  ``make budget-check`` compares the slice's L2 budget in its SDC and its
  sign-off configuration, which now checks 400 ps.
* ``frg_slice``: ``SIGNOFF PASS`` in the whole runs ``slice_signoff_10``
  and ``slice_signoff_11`` (``--record``, layouts of ``66a9cc0``, the
  second on the final bench), setup +12.5 ps and hold +9.6 ps, mutants 30
  of 30 and 18 of 20.
* ``frg_top``: not signed off. Its whole run ``top_signoff_8`` on the same
  layouts (``--record``) passes every check but the goal
  ``bench_completion_latency_max`` (11 against 8) and ends ``SIGNOFF
  OPEN``, with setup +19.1 ps, hold +6.0 ps, IR 1.46% and 1.67%, and
  704.8 mW. Flat timing gives +19.6 ps of setup and +6.0 ps of hold
  (``runs/flat_timing_5.rst``).
* Hand-off views of the new layouts: every port arc within 1.5 ps of the
  layout, and the GDS and DEF of both levels those that their sign-off runs
  checked (``runs/handoff_6.rst``).
* Still open: the completion bound, 11 cycles in the workload, from a
  successor two releases behind (``e_early``, 11) and the parking order
  ``pairs`` (11, 14 with 32 or more siblings); the same-cycle successor's
  wait at the full link rate, not measured; the slice's placed utilization
  of 57.9% against the floorplan check's 54% within 3 points; a top mutant survivor
  without a bench case; the sign-off command's proof of survivors; the
  planted-fault script's own Verilator runs on the new bench.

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
