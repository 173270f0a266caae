Top IR drop: where the slices draw their current
================================================

``top_signoff_1`` read a static drop of 18.6% on VDD (130 mV) and 14.6% on
VSS at ``u_slice7``, against the top's share of 2%.

What we read
------------

.. image:: img/frg_top_ir_vdd_signoff_1.png
   :width: 600

The drop map of that run (``scripts/reports/ir_map.py`` on the sign-off
run's ``ir/VDD.voltage.csv``, full red at 130 mV; dark grey has no cell
pin) shows each slice as a single hot point at its middle, and the channel
cells next to the slices hottest at mid-height (55 to 63 mV at y 120 to
150 um, 10 to 20 mV at the top and bottom of the slices). The band stays
under 25 mV.

* Vias: the routed top has 1,027 M7-M8 via arrays per rail under the row
  of slices (12 x 5 cuts each), and 429 M8-M9 arrays. Each slice's nine VDD
  straps are crossed by about 12 M8 straps of the same net, and each
  crossing has its array, so the mesh does land on the slice's straps over
  its whole height.
* Currents: each slice draws 75.8 mW (108 mA). In ``ir/VDD.current.csv``
  the M7-M8 vias over ``u_slice7`` carry 68 mA in the row at y 130 um and
  2 to 6 mA in the rows above and below, and the M7 segments carrying it
  run from y 137.16 um, the slice's middle, to the next via. The M9 strap
  from the nearest bump to that row carries 28 mA.

The cause is how the analysis loads a hardened block: it gives the block's
current to the middle of each of its supply pin shapes. The abstract wrote
each M7 strap as one full-height shape, so the whole slice drew from nine
points in one row, and the grid had to carry 108 mA into one M8 strap
across each slice. The real straps are fed by the slice's own grid along
their whole length. A second, smaller cause was the bump grid: its columns
started at the first strap and stopped 47 um short of the east edge, so
``u_slice7`` had no VDD bump column above its east half.

Fix
---

* The slice's abstract now writes each supply strap as pieces of about
  2.7 um (``VIEW_SUPPLY_PIECE`` in ``flow/common/write_views.tcl``). The
  metal is the same; the analysis now draws the slice's current along the
  straps.
* ``scripts/power_sources.py`` places bump columns over the whole die and
  puts each on the nearest strap of its net. A bump feeds its strap over
  16 um, a point every 2 um, as a pad lands on the strap.

Trials of our own (``scripts/reports/ir_trial.tcl``) on the routed top of
the first pass, VDD, the slices at 75.8 mW each and the rest at zero:

.. list-table::
   :header-rows: 1

   * - Abstract pins
     - Bumps
     - Worst drop
   * - full-height straps
     - first pass, one point a bump
     - 18.56% (130 mV), as sign-off read
   * - 21.6 um pieces
     - first pass
     - 5.58%
   * - 2.7 um pieces
     - first pass
     - 4.63%
   * - 2.7 um pieces
     - whole die, one point a bump
     - 2.83%
   * - 2.7 um pieces
     - whole die, 16 um pads
     - 0.78%

The sign-off figure on the new layout is in the top's sign-off record.
The trials leave out the band's own current (68 mW), which the sign-off
run counts.

Result
------

``signoff run signoff/frg_top.toml --only ir --out build/signoff/ir_top_3``
on the first routed top with the strip and the slice of this pass (pieces in
its abstract, sources from ``make top-sources``): VDD 1.47% (10.3 mV at
``rebuffer14101`` in the band), VSS 1.73% (12.1 mV at
``clkbuf_leaf_111_clk``), within the top's 2%. The worst points are now the
band's own cells, not the slices.

.. image:: img/frg_top_ir_vdd_3.png
   :width: 600

That run's VDD map, full red at 20 mV.
