Trinidad-FRG release notes
==========================

Release 1.0 (not yet made)
--------------------------

Release 1.0 is to hand over ``frg_slice`` and ``frg_top`` on the layouts of
commit ``82df347`` or later, once both pass a whole sign-off run under the
release bars (``make signoff SIGNOFF_FLAGS="--release --record"`` from a
clean checkout). That run has not been made, so nothing in this release is
signed off yet.

What the candidate contains
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The RTL of both levels with the completion unit's one-cycle wait for a
  same-cycle successor (review F7, commit ``f12b66e``).
* The testbench, which now checks the completion bound in every run, and
  the interface specification's statement that the bound assumes a
  packet's data flits in consecutive cycles (F8).
* Layouts of both levels that pass the sign-off command's timing group:
  setup +24.4 ps and hold +9.8 ps at the slice, setup +53.6 ps and hold
  +8.6 ps at the top (``f7_timing_1``).
* The hand-off views are built by ``make handoff``. The views committed in
  ``runs/handoff/MANIFEST.txt`` are those of the previous layouts
  (``handoff_1``), and must be built again from the release layouts.

Signed off before
~~~~~~~~~~~~~~~~~

The previous RTL was signed off at both levels: ``frg_slice`` by
``slice_signoff_3`` (commit ``05f23d0``) and ``frg_top`` by ``top_signoff_2``
(commit ``7efce18``), both ``SIGNOFF PASS`` with the goals, as the README
and ``runs/signoff.csv`` record.

Open
~~~~

* The whole and release sign-off runs of both levels on the candidate, and
  the comparison of a clean checkout's ``make signoff`` with the README.
* The completion bound in the reorder case ``pairs``: 11 cycles against 8
  (review F9, listed in ``signoff/pending``). Under the release bars this
  open item fails the top's run.
* Flat timing, the top's scan shift, the slice's equivalence proof, the
  known-risk reports and the hand-off views on the candidate's layouts.
* The limitations listed in ``doc/integration.rst``.
