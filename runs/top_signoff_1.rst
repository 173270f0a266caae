Top sign-off, first whole run
=============================

``signoff run signoff/frg_top.toml -j 3 --record`` on the layout of
``top_route_1``, with the slice of ``slice_signoff_1`` (SIGNOFF PASS) as a
hardened block by its views. The excerpt in ``runs/signoff/frg_top_1.txt``
was taken while the run was still in its last check, drc, after two hours;
the checks listed there are final, and the run has no verdict line.

Passed: lock, size, structure, design, placement, grid, lvs, macros,
parasitics, corners, bench, power, coverage, routing, gatesim (24 of 24
runs on the synthesized and the routed netlist), mutants (28 of 30),
exceptions, clocks and sdc.

Failed, each in ``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - Check
     - Reading
     - Cause
   * - crossings
     - 24 unlisted, and the reset structure of presetn
     - constant reserved header bits read as asynchronous; synthesis
       joined the raw presetn with its synchronizer's output
   * - equiv, rtl
     - 64 slice scan inputs differ
     - the lockup latches rewire them; not yet named as inserted
   * - electrical
     - 4,022 ports without a buffer
     - the L2 ports run straight to the slice pins
   * - slack
     - setup -5.8 ps at SS (9 ends), hold -19.7 ps at FF (483 ends)
     - pass-through inputs; L2 inputs into slices that clock late at FF
   * - constrained
     - 24 unconstrained outputs in each mode
     - the same constant header bits, with no arc in the slice view
   * - ir
     - 18.6% VDD, 14.6% VSS at ``u_slice7`` (limit 2%)
     - not examined yet; the feed from the mesh into the slices' M7 straps
       is the first suspect

Our own reading of the same layout before the run (``top_route_1.rst``)
had setup -11.3 ps on 24 ends and hold -14.4 ps on 452 ends; sign-off's
extraction moved both by a few ps.
