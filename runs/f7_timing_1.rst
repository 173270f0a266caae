Both levels after the F7 wait: timing group
===========================================

The completion unit's one-cycle wait for a same-cycle successor (review
finding F7, commit ``f12b66e``) went into the slice, and the slice and the
top were laid out again from synthesis at commit ``82df347``. The sign-off
command's timing group was run on each level in a folder of its own
(``signoff run ... --only timing``, ``build/signoff/f7c_slice_timing`` and
``build/signoff/f7c_top_timing``). No whole run was made on these layouts.

First slice layout
------------------

With the F7 wait alone the slice missed setup at SS by 1.2 ps on two
``rx_flit`` inputs (``rx_flit[94]`` into the lane entries of lane 0). The
lane-pop path that the wait lengthens was not the limit: its worst path
(``tag_copy`` of one lane to ``valid_select`` of another) had +54 ps. The
failing inputs carried five hold buffers ahead of their input buffer. They
hold the 30 ps hold reserve that the slice's SDC keeps on every input, and
they took the setup margin of the same wire. The routed ECO's own view had
+5.1 ps there, about 6 ps better than sign-off's.

The top's receive wires reach each slice from the band's link buffers, and
the top's sign-off had at least 77 ps of hold at FF on every slice
``rx_flit`` pin with the reserve in place (``top_signoff_2``, and 78 ps on
the first layout of this pass). So the receive inputs now keep no reserve
in the slice, and the slice's ECO keeps 10 ps of setup margin instead of 5.

::

  before  setup_slack_ps 25.0 setup_violations 0 hold_slack_ps 4.3 hold_violations 0
  after   setup_slack_ps 24.9 setup_violations 0 hold_slack_ps 9.9 hold_violations 0

Sign-off timing group
---------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Setup SS / TT / FF (ps)
     - Hold SS / TT / FF (ps)
     - Before (``slice_signoff_3``, ``top_signoff_2``)
   * - ``frg_slice``
     - +24.4 / +70.0 / +89.2
     - +17.7 / +14.7 / +9.8
     - setup +4.9 SS, hold +5.8 FF
   * - ``frg_top``
     - +53.6 / +171.6 / +223.6
     - +15.0 / +14.5 / +8.6
     - setup +32.4 SS, hold +9.7 FF

Both runs end ``SIGNOFF PARTIAL`` with parasitics, electrical, slack,
corners, exceptions, clocks, constrained and sdc passed
(``runs/signoff/f7c_slice_timing.txt``, ``runs/signoff/f7c_top_timing.txt``).
The top's hold at the slice pins rests on the slice's timing views, not on
flat timing, which was not run on these layouts.

Not run
-------

The whole sign-off runs of both levels at this commit. A release run
(``make signoff SIGNOFF_FLAGS="--release --record"`` from a clean checkout)
was started and stopped during its synthesis, because it could not end
within the working session. Flat timing, the top's scan shift, the
equivalence proof and the known-risk reports were not repeated on these
layouts.
