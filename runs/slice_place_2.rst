Slice placement, second run
===========================

The slice was placed again after two RTL changes: the timing restructure
of the completion and tracker paths, and the completion-bound fixes
(parked next-in-domain headers, successors kept in the queue entries,
queue-order retire). The second change grew the slice from 51,624 to
60,358 cells at synthesis, which put the old 94.284 x 259.2 um outline at
58.3% and failed the floorplan check::

    FAIL utilization: 58.3% of 23680 um2 (target 54% within 3 points)

We grew both sides by about 4% so that the top keeps its 2.3:1 outline.
The die is now 97.848 x 270.0 um (1,812 sites by 125 grid steps of
2.16 um) and the core 95.688 x 267.84 um. The macro, pin and grid scripts
work from the core, so nothing else changed.

Commands: ``make synth-slice slice-place slice-timing check-floorplan-slice
slice-views slice-picture``. Timing is at SS with 5% OCV, 30 ps setup and
8 ps hold uncertainty and ideal clocks, and at FF for hold.

.. image:: img/frg_slice_place.png
   :width: 180

.. list-table::
   :header-rows: 1

   * - Item
     - slice_place_1 G
     - This run
   * - Synthesized cells (registers)
     - 53,573 (11,386)
     - 60,358 (12,041)
   * - Placed cells, taps aside
     - 59,673
     - 65,887
   * - SLVT share at placement
     - 14.7%
     - 6.7%
   * - Outline (die)
     - 94.284 x 259.2 um
     - 97.848 x 270.0 um
   * - Utilization
     - 53.9%
     - 53.9%
   * - Global placement overflow
     - 0.099
     - 0.0998
   * - Setup WNS at global placement
     - +25.8 ps
     - +25.8 ps
   * - Setup WNS / TNS at detailed placement
     - +17.9 ps / 0
     - +35.6 ps / 0
   * - Hold WNS, SS / FF (ideal clocks)
     - +14.3 / +2.7 ps
     - +13.9 / +2.5 ps

The worst path is now the ``rx_flit`` input into the lane's header
register (``rx_flit[398]`` to ``u_completion.g_lane[3].u_lane.high[10]``,
+35.6 ps, 49 endpoints in that group): the band's broadcast crosses the
slice from its north pins to lanes that the placer puts in the middle.
The logic paths from the lanes into the response queue, which were 246 ps
short at the first synthesis, now have +45 ps and more.

``make check-floorplan-slice`` passes every rule (utilization 53.9%, ten
fixed macros facing channels of 8 um or more, keep-outs, a tap in each of
the 1,320 rows, both pin edges in order, signals up to M6, supply up to
M7, 12,041 scan flops with SE on ``scan_en``). The views in
``build/frg_slice/views`` were written again from this placement.

Not checked: clock tree, routing, hold with a real tree, IR drop. The
slice's figures rest on placement parasitics and the SRAM's typical-only
model, so they are estimates.
