Slice timing closure after the queue-order RTL
==============================================

Each layout was built in the working checkout with ``make synth-slice
slice-finish`` (the ECO stage and everything after it again where only the
flow changed) and timed by ``signoff run signoff/frg_slice.toml --only
slack -j 8`` with an ``--out`` of its own, about 10 minutes a run.

.. list-table::
   :header-rows: 1
   :widths: 20 22 30 28

   * - Run
     - Sources
     - Setup at SS, worst endpoint
     - Cause
   * - ``slice_slack_try``
     - RTL ``e594c6f``
     - -7.2 ps, 12 endpoints: ``rx_flit[396]`` to lane 3's ``high[2]``
     - The tree clocks the lanes' receive registers 40 to 50 ps before the
       mean arrival that the port budgets count from. Lane 3's tag halves
       launch paths with 128 ps to spare.
   * - ``slice_slack_try2``
     - flow ``5e6f090`` (late clock for receive-port registers)
     - -1.5 ps, 3 endpoints: ``rx_flit[265]`` to lane 2's ``tag_copy[1]``,
       and a lane's tag copy to ``read_avoid[3]``
     - 206 registers on 39 later clock buffers. The tag copies launch the
       successor read, 12.8 ps from the candidate tag, so they cannot take
       a later clock.
   * - ``slice_slack_try3``
     - the same ECO for every failing register
     - -2.9 ps, 1 endpoint: ``rx_flit[268]`` to lane 2's ``tag_copy[4]``
     - 227 registers moved, the read preference's register among them
       (66.9 ps of room behind it). The tag copy is still held on both
       sides.
   * - ``slice_slack_try4``
     - RTL ``6e9c425`` (the next candidate's tag picked without the grants),
       flow ``6c39444``
     - +10.2 ps, hold +7.2 ps, 36 of 36 items
     - Synthesis estimates 18 ps to spare (0 before). The ECO's own timing
       reads -2.3 ps before and +9.0 ps after, and it moves no register.

The late-clock step stays in the ECO (``flow/common/eco_hold.tcl``,
``ECO_LATE_CLOCK_*`` in ``mk/slice.mk``). On the layout of ``6c39444`` it
finds nothing to move; on an earlier layout it is the step that closed the
receive ports. The top's slack check on the same slice views
(``top_slack_try``, ``--only slack -j 4``) passed 42 of 42 items with +4.2
ps of setup and +9.2 ps of hold.

Not kept: the flow's own timing report (``make slice-timing``) reads ideal
clocks and disagreed with the sign-off reading by up to 20 ps on these
paths, so only the sign-off readings are given.
