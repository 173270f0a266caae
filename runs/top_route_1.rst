Top to GDS, first pass
======================

The top was taken from synthesis through scan stitching, the clock tree,
routing and the timing ECO to GDS with ``make top-finish``, eight threads,
on the slice views of ``slice_route_1``. A whole run takes about ten
minutes. Timing below is our own reading of the routed top, one corner a
session, with the slices by their timing views and the wires that the flow
extracted, in mode ``func``; the sign-off run is recorded in
``top_signoff_1.rst``.

What the runs found
-------------------

Global routing of the first run did not converge: 126,000 tracks over on
100,000 gcell edges, up to 1,052% at the foot of the slices. Repair had put
14,606 hold buffers and, after global routing, another 34,673 buffers on
the nets from the L2 pins to the slice pins. Those nets are 2 um long, but
no row lies between the die edge and the slices, so every buffer went into
a channel and dragged its wire sideways along the south edge. The 4,000
nets that join a port straight to a slice pin are now ``dont_touch``
(``flow/top/port_nets.tcl``), and the slice keeps the hold margin of its
own inputs. Most of the hold buffers were on scan paths of the band. The
next run routed with no violations.

The flow's own SDC left ``test_mode`` and ``scan_en`` free, so that scan
paths get hold repair. That made two paths that no mode has, ``test_mode``
through the APB reset bypass into the pclk outputs (-5.6 ns) and
``scan_en`` into every scan enable at the func period (-1.1 ns), and
repair spent its effort there. ``test_mode`` is now tied in the layout's
func mode, and ``scan_en`` is cut from pclk and from setup checks, with
hold still timed.

The tree balances the slices' clock pins by the insertion delay in their
views (315 ps at SS, 193 ps at FF). At SS the slices' registers then clock
within a few ps of the band's, but at FF they clock up to about 40 ps after
them, which is where the slice's input hold reserve comes from.

The receive broadcast from the band centre to ``u_slice0`` and
``u_slice7`` is the limiting path: the link buffer's read multiplexer, the
slice select and about 400 um of wire. A pipeline register on the broadcast
was tried in a scratch build: with the lane credits unchanged it stretched
the credit loop past four cycles, and the bench measured a completion
latency of 15 cycles (bound 8), so that change was dropped. The tree now
may skew registers by up to 80 ps where a path gains by it.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Item
     - First route
     - Second pass
   * - Global route overflow
     - 126,170 tracks, not converging
     - 3,271 tracks after four rounds, 0 after repair
   * - Router violations
     - not reached
     - 0
   * - Setup at SS, func (own reading)
     - not reached
     - see the table in ``runs/table.rst``
