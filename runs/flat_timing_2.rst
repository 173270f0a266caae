Flat timing of the signed-off slice with the top's final layout
===============================================================

``make report-flat-timing`` read the netlists and SPEF that the sign-off
runs ``slice_signoff_3`` and ``top_signoff_2`` extracted (the top's copied
at 05:21, the slice's at 03:36), all eight slice copies with their own
parasitics, one corner a session in the place-and-route tool. Port budgets
count from the top's register nearest the mean clock arrival of the top's
17,558 registers (``u_link_tx.u_stage6.gen_entry[1].stored[65]``, 553.7 ps
at SS), as they do where the slices are read by their views.

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Failing endpoints
   * - SS
     - +38.6
     - +23.6
     - 0
   * - FF
     - +218.9
     - +9.7
     - 0

The tightest classes at SS are ``port to slice`` (``l2_rsp_ready[1]`` into
a clock gate enable of ``u_slice1``, +38.6 ps) and ``slice to port`` (+40.6
ps); at FF hold, paths inside a slice (+9.8 ps) and in the band (+9.7 ps).
Inside a slice the flat hold is within 4 ps of the slice's own run.

The slices' scan inputs: 64 pins of the copies reach 64 loads, each the SI
of a scan flop whose SE the case analysis holds at 0 in ``func``. The same
run with ``FRG_FREE_TEST_PINS=1`` (scan_en left free) fails as it should::

  scan inputs: FAIL u_slice0/scan_in[7] reaches u_slice0/u_completion.tag_info[1378]$_DFFE_PP_/SI, whose SE is 'X', not held at 0
  flat_timing: FAIL a scan input of frg_slice reaches a register in this mode

(64 of 64 pins failed, on the layout of ``top_route_10``).

Not covered: the typical corner, and the shift mode, which the sign-off
runs time at each level by the views.
