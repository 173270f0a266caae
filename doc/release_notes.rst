Trinidad-FRG release notes
==========================

Release 1.0 (not yet made)
--------------------------

Release 1.0 is to hand over ``frg_slice`` and ``frg_top`` on the layouts of
commit ``82df347``, once both pass a whole sign-off run under the release
bars (``signoff run signoff/<level>.toml --release``, after a whole run
with ``--record`` has renewed ``runs/signoff.csv``). No run under the
release bars has been made at either level, so this release is not made.

What the candidate contains
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The RTL of both levels with the completion unit's one-cycle wait for a
  same-cycle successor (review F7, commit ``f12b66e``).
* The testbench, which checks the completion bound in every run, with the
  ``holds`` case of ``test=reorder`` (commit ``6daba9a``), which makes every
  tag from 1 to 254 the head of its domain while a successor is held.
* Layouts of both levels at commit ``82df347``: setup +24.4 ps and hold
  +9.8 ps at the slice, setup +53.6 ps and hold +8.6 ps at the top
  (``f7_timing_1``), the same from a clean checkout (``clean_checkout_1``).
* The slice's whole sign-off run on commit ``1d17f4b``: ``slice_signoff_5``
  (``SIGNOFF PASS``, the goals included).
* Hand-off views built from these layouts (``runs/handoff_2.rst``, manifest
  in ``runs/handoff/MANIFEST.txt``). Their check fails on the top's GDS,
  which no sign-off run has read, and on ``scan_in[0]`` of the slice's slow
  Liberty view (16.1 ps from the layout, tolerance 15 ps).

Signed off before
~~~~~~~~~~~~~~~~~

The previous RTL was signed off at both levels: ``frg_slice`` by
``slice_signoff_3`` (commit ``05f23d0``) and ``frg_top`` by ``top_signoff_2``
(commit ``7efce18``), both ``SIGNOFF PASS`` with the goals.

Open
~~~~

* The top's whole sign-off run on the candidate's layouts, and the release
  runs of both levels.
* The completion bound in the reorder case ``pairs``: 11 cycles against 8
  (review F9, listed in ``signoff/pending``). Under the release bars this
  open item fails the top's run.
* The bench's runs take 41 s together in the sign-off run, above the 40 s
  that the sign-off command asks for its gate-level and mutant checks.
* The two failing items of the hand-off check (above).
* ``doc/integration.rst`` keeps the figures of the previous layouts where
  they were not measured again.
* The limitations listed in ``doc/integration.rst``.
