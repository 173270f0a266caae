Layout flow and own checks
==========================

Both levels go through the same stages: synthesis, floorplan with the
macros, pins and power grid, scan flop swap, global placement, scan
stitching by location, detailed placement with setup repair, clock tree,
global and detailed routing, a timing ECO on the routed database, and GDS.
The slice's LEF and its slow, typical and fast Liberty views are written
after its ECO, one corner a session, from an SDC without port drivers. The
top reads those views. Settings are in ``flow/slice/config.mk`` and
``flow/top/config.mk``, the hooks in ``flow/common`` and ``flow/slice`` or
``flow/top``, and ``flow/top/README.rst`` explains the top's floorplan.

The timing ECO
--------------

The ECO (``flow/common/eco_hold.tcl``) extracts the routed wires, reads the
SDC again so that the port reference is the register nearest the routed mean
arrival, and repairs setup and hold at both corners together. Before that it
takes out hold buffers that a failing setup path can't afford, and puts a
buffer back on each input port that meets logic or a register's
asynchronous reset. Only the nets of new or moved cells are routed again.
The ECO changes its input database in place, so after a change of its
settings both ``5_2_route.odb`` and ``5_2_route_eco.log`` are deleted and
``make top-finish`` (or ``slice-finish``) routes again from global routing.

Own checks
----------

The sign-off command judges each level on its own. The checks below cover
what it does not see. Each has a run on bad inputs (``make reports-test``,
``make scan-shift-test``, ``make reset-x-test``), and the README says which
of them ran on the final layouts.

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - What it shows
   * - Flat timing
     - ``make report-flat-timing``
     - Setup and hold at SS and FF with every slice copy linked flat and
       read with its own parasitics, port budgets counted from the top's
       registers, and the scan inputs of the slices (below)
   * - Scan shift
     - ``make scan-shift-slice``, ``make scan-shift-top``
     - Every chain shifts a pattern end to end in the stitched netlist,
       through the slices at the top
   * - Four-state reset
     - ``make reset-x-slice``, ``make reset-x-top``
     - Control outputs are known after reset
   * - Port clocks
     - ``make report-skew``
     - Clock arrival at the registers behind the ports against all
       registers, at one corner a run
   * - Known risks
     - ``make report-known-risks``
     - The figures of ``doc/known_risks.rst``

Scan inputs of the slices in func
---------------------------------

A slice's chains start at its ``scan_in`` pins, behind the lockup latch at
the end of the previous slice's chain, so the path from one slice to the
next has half a period. In ``func`` every scan flop of the slice has its
scan enable held at 0, so nothing on ``scan_in`` reaches a register, but the
slice's timing view carries the arc without a condition. The top's SDC
therefore takes the setup of ``u_slice*/scan_in*`` out in ``func`` (hold
stays, and ``shift`` times these paths at 10 ns). Flat timing proves the
exception: it follows every arc from the 64 scan input pins of the copies,
held ones included, and requires each endpoint to be a scan flop's ``SI``
whose ``SE`` the case analysis holds at 0. On the final layouts 64 of 64
pass (``runs/flat_timing_2.rst``), and with ``scan_en`` left free all 64
fail.
