Top layout on the slice of b70e8fd: strip, closing ECO passes, west clock
==========================================================================

The slice of ``b70e8fd`` (``slice_signoff_14``) has the same abstract as
before, byte for byte, and timing views that differ at the pins. The top
was synthesized again against the new slow view (35,103 cells, 35,079 with
the old view) and laid out from scratch. Three layouts were needed.

Routing: the south strip
------------------------

The first layout (``make top-finish``, strip of 10.8 µm) stopped in
detailed routing with 1,307 markers after its rounds, 1,288 of them in
x 705 to 735 µm, y 0 to 13 µm of the south strip (M4 621, M2 352, mostly
end-of-line keep-out and shorts). Global routing had warned of the spot::

  [WARNING GRT-1288] Incremental routing left 15460 tracks of overflow above the least that the
  routes held; 50 gcell edges have more wires than free tracks, and the tightest area is near
  (713.6, 0.0) um.

A whole global route of the repaired layout failed outright::

  [INFO GRT-9011] Tightest area (715.9, 1.1) (718.2, 3.4) um: 137% of what detailed routing can fill
  [WARNING GRT-1285] 577 nets must cross the edge of the area from (784.9, 0.0) to (891.8, 13.1) um,
  but at these settings the router counts 569 tracks across it

The east slice's L2 pins run on under its western neighbour, so its wires
there cross the strip's height towards the west. The repairs at global
route had also filled the strip's bottom row at 600 to 800 µm with 204
slew buffers and 228 port buffers (about 25 per 100 µm after the clock
tree), and hold repair put 847 buffers on ``u_slice7``'s L2 inputs (503 in
the last layout). Two trials that kept the bottom 0.54 µm of the strip
free of cells, before and after the repairs at global route, were not
kept: the first turned the repairs' results round (882 endpoints missed
setup at global route), and after the second the whole global route still
failed at 136% and 577 against 569.

The strip grew by 8 rows to 12.96 µm (``flow/top/config.mk``, die 891.756 ×
388.8 µm, 346,715 µm²). That layout routed clean in 5 min 16 s.

Timing: the receive broadcast
-----------------------------

The routed ECO of that layout went from -101.8 to -24.2 ps by its own
extraction, and sign-off slack (``top_slack_12``, ``--only slack``) found
-14.4 ps at SS on 121 endpoints: 94 receive inputs of ``u_slice0``, 20 of
``u_slice7`` and 7 receive valids, all at the far ends of the broadcast
from the link buffers at the band's centre. The new slice captures its
receive inputs later: its views' setup requirements at ``rx_flit`` are
-109.0 ps on average (-117.7 before) and -60.8 ps at worst (-71.7), since
its own receive paths now use the budget of 0.7 of the period to within
4.0 ps. Two settings of the tools made no difference at all and were
dropped: another placement seed, and wide rules for long late nets.

Setup-only ECO passes on the routed layout, aiming 30 ps over and with no
power recovery, at high effort (``mk/top.mk``, ``TOP_ECO_CLOSE_PASSES``):

.. list-table::
   :header-rows: 1

   * - Pass
     - Setup by the flow's extraction
     - Endpoints
   * - first ECO (as before)
     - -101.8 to -24.2 ps
     - 645
   * - closing pass 1
     - -9.8 ps
     - 26
   * - closing pass 2
     - -6.9 ps
     - 8
   * - a third pass (not kept)
     - -7.0 ps
     - 4

Sign-off slack after two closing passes (``top_slack_13``): -2.3 ps at SS
on 3 receive inputs of ``u_slice0``, while ``u_slice0``'s own outputs kept
+12.9 ps at SS and its inputs 39.1 ps of hold at FF. A last pass puts one
``BUFx2_ASAP7_75t_SL`` on ``u_slice0/clk`` (``ECO_CLOCK_DELAY_PINS`` in
``flow/common/eco_hold.tcl``), which moves its pin from 406.9 to 418.6 ps:

.. list-table::
   :header-rows: 1

   * - Figure (SS)
     - ``top_slack_13``
     - ``top_slack_14``
   * - Worst setup into ``u_slice0``
     - -2.3 ps
     - +5.7 ps
   * - Worst setup out of ``u_slice0``
     - +12.9 ps
     - +3.8 ps
   * - Setup, hold of the top (``--only slack,electrical``)
     - -2.3 ps, +8.7 ps
     - +3.8 ps, +8.7 ps

``top_slack_14`` passed slack (42 of 42) and electrical (13 of 13).

The stages and the first ECO pass ran at six threads and the closing
passes at eight; ``mk/top.mk`` pins those counts, since the layout repeats
exactly only at them.

A rebuild of the top from its synthesized netlist in a separate work folder
(``make top-finish TOP_WORK=...``, 7 min 13 s) gave the same ECO figures
and a final DEF and netlist identical to those of the signed-off layout,
apart from their date lines.
