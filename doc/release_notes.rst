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
* Queue order and early chain candidates (``e594c6f``): releases read
  their tag-state bank in queue order with the header reads, a successor in
  the reorder buffer becomes the chain candidate before its last flit is
  written and its slot waits for that flit, the same-cycle successor no
  longer waits at its lane head, and a release's macro pairs are kept from
  the lanes only after write registers held it. Envelope cases
  ``e_early``, ``f_early``, ``single``, ``bank`` and ``rate`` meet the
  bound (``runs/envelope_3.rst``).
* The next candidate's tag is picked without the grants (``6e9c425``), and
  two functions of the response queue are automatic (``139eaf4``), which
  leaves synthesis unchanged.
* Slice ECO (``5e6f090``, ``6c39444``): the routed slice's ECO gives
  registers that the tree clocks early, and whose incoming paths miss, a
  later clock buffer when their own paths and hold have room
  (``runs/slice_closure_1.rst``). On the layouts of ``139eaf4`` it moves
  none.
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
  (``de2cf9c``). The envelope cases ``f_early``, ``single``, ``bank``,
  ``bank_even`` and ``rate`` were added and ``e_early`` became a check
  (``ea964c2``, ``449e20d``), and ``releases`` gained a release in the
  response register beside a queued one (``8fde878``). ``make reset-tree`` checks the reset tree, ``make
  lint-strict`` elaborates the RTL in a second, strict front end, and
  ``make budget-check`` compares the slice's L2 budget in its SDC and its
  sign-off configuration, which now checks 400 ps.
* Bench cases for the survivors of the whole runs on these layouts: the
  envelope case ``queued`` with five turns through the queue slots
  (``ea12151``, ``7535503``), the reorder case ``pair order`` on every link
  of slices 1 to 7 (``048aa4e``, ``de66238``) and a second pass of ``late
  flits`` (``dd30a96``), each with a planted patch. All thirteen planted
  faults fail the bench (``runs/planted_mutants_5.rst``), and the mutants
  checks alone catch 29 of 30 at both levels
  (``runs/slice_mutants_14.rst``).
* Read-first write registers (``b70e8fd``): the reorder-buffer release
  expected to read in a cycle goes ahead of the write registers of its
  pairs, which keep their flits for that cycle, and a completion is done
  only once all its flits are written. ``e_parked`` goes from 10 to 8
  cycles and ``e_forced`` from 9 to 8, both now checks, and the misses of
  3,000 generated envelope patterns from 186 to 27 (``runs/envelope_5.rst``).
  The bench gained ``e_forced``, ``e_waiting`` and ``make envelope-search``.
* Top layout (``268cfdb``, ``f9f2b37``): the south strip grew to 12.96 µm
  (die 891.756 × 388.8 µm), the routed layout gets two closing ECO passes
  and a delay buffer on the west slice's clock pin, and the thread counts
  of the top's layout are pinned (``runs/top_route_2.rst``).
* ``frg_slice``: ``SIGNOFF PASS`` in the whole run ``slice_signoff_14``
  (``--record``), setup +4.0 ps and hold +9.9 ps, IR 0.70% and 0.68%,
  80.9 mW, mutants 30 of 30 and 18 of 20.
* ``frg_top``: not signed off. The whole run ``top_signoff_11``
  (``--record``) passed every check, DRC on 702 windows and levels among
  them, but the goal ``bench_completion_latency_max`` (11 against 8), so it
  ends ``SIGNOFF OPEN``: setup +3.8 ps, hold +8.7 ps, IR 1.64% and 1.67%,
  710.0 mW, mutants 29 of 30 and 19 of 20. Flat timing gives -1.2 ps of
  setup at SS on one pass-through output (listed) and +8.7 ps of hold
  (``runs/flat_timing_8.rst``).
* Hand-off views of these layouts and their check (``runs/handoff_8.rst``),
  the scan shift through both levels, the placed slice's equivalence
  (``runs/own_checks_6.rst``), the clock arrival at three corners
  (``runs/clock_arrival_3.rst``) and the known risks (``known_risks_4``).
  Twelve of the thirteen planted faults fail the bench; the thirteenth,
  ``release_pick_unmasked``, passes it, and a probe never saw its
  condition since ``b70e8fd`` (``runs/planted_mutants_6.rst``).
* Still open: the completion bound in the parking order ``pairs`` (11
  cycles, 14 with 32 or more siblings) and wherever both tags of rows park
  close together at the full link rate (10 cycles with reads in tag order
  on three links), in 27 of 3,000 generated envelope patterns (9 to 14
  cycles), and for a successor whose header comes with its predecessor's
  (12) or at the end of a release chain with later completions behind it
  (10); the slice's placed utilization of 60.5% against the floorplan
  check's 54% within 3 points; flat timing's 1.2 ps at SS on one
  pass-through output; mutant survivors that no port shows, the planted
  fault ``release_pick_unmasked``, which passes the bench (no proof that
  no port can show it), and the sign-off command's proof of survivors;
  the planted-fault script's own two-state runs; the reorder cases
  ``releases`` and ``slots``, which reach their faults through a cycle
  order that no port confirms.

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
