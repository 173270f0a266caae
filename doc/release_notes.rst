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
* Same-cycle successor (``4cd9087``): a header whose predecessor asks for
  a slot at another lane head in the same cycle waits there for that cycle
  and takes the slot behind its predecessor with its flits from the lane,
  instead of going through the reorder buffer as a chain candidate whose
  slot waited for its flits (review F18). The new envelope case
  ``e_successor`` goes from 12 to 8 cycles, and the search's
  ``same_cycle_successor`` likewise (``runs/envelope_6.rst``).
* Contested pair ranking (``52e8eb5``, ``919fd8e``): each lane ranks the
  reorder-buffer pairs that another lane in a reorder-buffer packet may take
  after its other pairs, so a lane ahead in the rotating order leaves a
  later lane its only pair (review F17). The search's generated misses go
  from 21 to 18, all of 9 cycles, and ``rows_in_order_three_links`` from 10
  to 7. The first form, from the other lanes' eligibility, missed the
  slice's setup after its ECO (-15.7 ps); the second forms the ranking from
  flops (``runs/slice_route_2.rst``).
* Bench (``6f146bd``, ``fedecaa``, ``6771e1e``): the envelope cases
  ``e_successor`` and ``e_successor_pairs`` (checks, the latter on every
  ordered pair of links) and ``e_chain_headers`` (a listed miss, 10 cycles, run by ``make
  envelope-listed`` and the landing step of that name). A lane wait behind
  release chains met ``e_chain_headers`` but cost other completions a cycle
  in ``test=links`` and ``test=resets``, and was not taken. The planted
  fault ``start_pick_term_stuck1`` was written again for the lanes' own
  rankings; twelve of thirteen fail (``runs/planted_mutants_7.rst``).
* Top layout (``268cfdb``, ``f9f2b37``): the south strip grew to 12.96 µm
  (die 891.756 × 388.8 µm), the routed layout gets two closing ECO passes
  and a delay buffer on the west slice's clock pin, and the thread counts
  of the top's layout are pinned (``runs/top_route_2.rst``).
* Top layout (``runs/top_route_3.rst``) on the slice of ``919fd8e``,
  with the same floorplan, strip and closing passes; the slice's layout of
  ``52e8eb5`` missed setup after its ECO and ``919fd8e``'s meets it
  (``runs/slice_route_2.rst``).
* ``frg_slice``: ``SIGNOFF PASS`` in the whole run ``slice_signoff_15``
  (``--record``), setup +8.5 ps and hold +7.8 ps, IR 0.69% and 0.68%,
  81.11 mW, mutants 28 of 30 and 17 of 20.
* ``frg_top``: not signed off. The whole run ``top_signoff_12``
  (``--record``) passed every check, DRC on 702 windows and levels among
  them, but the goal ``bench_completion_latency_max`` (11 against 8), so it
  ends ``SIGNOFF OPEN``: setup +16.3 ps, hold +8.9 ps, IR 1.66% and 1.72%,
  717.2 mW, mutants 29 of 30 and 19 of 20. Flat timing passes at SS
  (setup +18.3 ps) and FF (hold +7.8 ps) (``runs/flat_timing_9.rst``).
* Hand-off views of these layouts and their check (``runs/handoff_9.rst``),
  the scan shift through both levels, the placed slice's equivalence
  (``runs/own_checks_7.rst``), the clock arrival at three corners
  (``runs/clock_arrival_4.rst``) and the known risks (``known_risks_5``).
* Still open: the completion bound in the parking order ``pairs`` (11
  cycles, 14 with 32 or more siblings), for a successor at the end of a
  release chain with later completions behind it (``e_chain_headers``, 10)
  and in 18 of 3,000 generated envelope patterns (9 cycles); the slice's
  placed utilization of 60.5% against the floorplan check's 54% within 3
  points; mutant survivors: at the slice one entry's fill of a late second
  flit's pair (most likely the response register's, which no release
  reaches unwritten; no proof) and those that no port shows (the
  same-cycle compare's two survivors of the whole run are caught by
  ``e_successor_pairs``, ``runs/slice_mutants_16.rst``); the planted fault ``release_pick_unmasked``,
  which passes the bench (no proof that no port can show it), and the
  sign-off command's proof of survivors; the planted-fault script's own
  two-state runs; the reorder cases ``releases`` and ``slots``, which
  reach their faults through a cycle order that no port confirms.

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
