Slice placement, first run
==========================

The slice partition ``frg_slice`` was taken from its synthesized netlist
through floorplan, power grid, pin placement, scan flop swap, global and
detailed placement (``make slice-place``), and timed at both corners with
placement parasitics and ideal clocks (``make slice-timing``). No clock tree
and no routing were built.

.. image:: img/frg_slice_place.png
   :width: 180

Netlist
-------

The netlist came from the project's synthesis script on the RTL as it stood
at the end of this run. A netlist that synthesis had written shortly before
the last RTL change was placed first (run B below). Equivalence against the
RTL failed on it, in the domain tracker, which showed the change and gave the
check its first failing input.

.. list-table::
   :header-rows: 1

   * - Item
     - Synthesis
     - Placed
   * - Standard cells
     - 53,573
     - 59,673 and 3,582 taps
   * - Flip-flops
     - 11,386 DFFHQN
     - 11,386 SDFH
   * - Standard cell area
     - 7,660 um2
     - 9,046 um2
   * - SLVT share
     - 11.5%
     - 14.7% (limit 32%)

The plan expected about 21,000 cells and 5,300 um2. Most of the difference is
in the tracker (4,353 registers) and in the inverters behind 7,074 registers,
because DFFHQN gives only QN.

Outline
-------

The outline is sized for 54% utilization at placement, macros and taps
included:

.. list-table::
   :header-rows: 1

   * - Part
     - um2
   * - Synthesized cells
     - 7,660
   * - Scan flops in place of DFFHQN (11,386 x 0.073)
     - 831
   * - Repair and port buffers at placement, measured (6.5%)
     - 555
   * - Taps and endcaps
     - 113
   * - Ten fakeram7_128x64 (16.72 x 21.6 um)
     - 3,612
   * - Total
     - 12,771

12,771 um2 at 54% needs 23,650 um2 of core. We chose the width that keeps the
top near 2.3:1: eight slices, seven 6 um channels and an 80 um band give
(8 x 94.3 + 42) / (259.2 + 80) = 2.35. The core is 92.124 x 257.04 um (53.9%),
1.08 um inside a die of 94.284 x 259.2 um. The plan's 79 x 210 um no longer
holds, and the top's die grows to about 800 x 350 um.

Floorplan
---------

The macros are placed by ``flow/slice/macro_place.tcl``, which finds them by
master and name and works their positions out from the core. Bottom edges
sit on a 2.16 um grid, so every macro pin lands on an M4 track and every edge
on a row boundary. Rows stop 1.08 um short of each macro.

.. list-table::
   :header-rows: 1

   * - Macros
     - x (um)
     - y (um)
     - Orientation
     - Pins face
   * - ``u_rob_ram0`` to ``u_rob_ram3`` (bank 0, word 0 lowest)
     - 1.080
     - 41.04 to 105.84
     - MY
     - east
   * - ``u_rob_ram4`` to ``u_rob_ram7`` (bank 1)
     - 43.504
     - 41.04 to 105.84
     - R0
     - west
   * - ``u_tag_ram0``, ``u_tag_ram1``
     - 76.484
     - 41.04, 62.64
     - R0
     - west

The central channel is 25.70 um wide and serves eight macros. The tag channel
is 16.26 um, so that its rows keep 14 um between the halos, the least that
takes taps beside a macro. The south strip below the macros is 40 um high, for ingress
and the response queue (17% of the registers). The 500 L2 pins are spread
evenly along the south edge and the other 684 ports along the north edge, on
M5, in the order of ``flow/slice/pins/``. The grid has M1 and M2 rails, M5 and
M6 straps at 5.4 um, M7 straps at 10.8 um that become the slice's supply
pins, and M5 straps over each SRAM that join its M4 rails.

Placement density and ``link_enable``
-------------------------------------

The first runs set ``PLACE_DENSITY_LB_ADDON`` to 0.20. At 0.18 and 0.20 the
placer stretched the tracker into a strip along the east edge (the spread of
its register heights rose from 25 to 85 um, one standard deviation), and the
paths from ``link_enable``, then at the west end of the north edge, into its
decide stage missed by up to 64 ps. At 0.10 and 0.15 it kept the tracker in
one piece in the north part.

We moved ``link_enable`` to the middle of the north edge, beside ``clk``,
where the tracker sits. The stretched placements then missed by 9 ps at
most, and we set 0.10, the farthest from where the tracker breaks up. Last,
the tag channel was widened from 14.0 to 16.3 um for its rows' taps (run G).

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Core (um)
     - ``link_enable``
     - Density add-on
     - WNS (ps)
     - TNS (ps)
     - Failing ends
   * - A
     - first synthesis
     - 94.28 x 261.36
     - west
     - 0.20
     - +21.9
     - 0
     - 0
   * - B
     - second synthesis
     - 94.28 x 261.36
     - west
     - 0.20
     - -66.1
     - -15,887
     - 738
   * - C
     - current RTL
     - 94.28 x 261.36
     - west
     - 0.20
     - -36.6
     - -2,239
     - 261
   * - D
     - current RTL
     - 92.12 x 257.04
     - west
     - 0.10, 0.12, 0.15, 0.18, 0.20
     - +19.0, -4.9, +20.6, -64.4, -56.4
     -
     -
   * - E
     - current RTL
     - 92.12 x 257.04
     - middle
     - 0.15, 0.18, 0.20
     - +4.9, -1.9, -8.5
     -
     -
   * - F
     - current RTL
     - 92.12 x 257.04
     - middle
     - 0.10
     - +18.1
     - 0
     - 0
   * - G (this run)
     - current RTL
     - 92.12 x 257.04
     - middle
     - 0.10
     - +17.9
     - 0
     - 0

In B the worst paths ran from ``link_enable`` into the tracker's decide
stage. In C, after the RTL change, they had 15.6 ps to spare, and the worst
path was inside the decide stage (entry ``valid`` through the 64-way hit check
to the 64 counts, 24 cells, 37 ps short).

Results
-------

All timing is at SS with 5% derates, 30 ps setup and 8 ps hold uncertainty,
scan flops and clock gates in, and ``scan_en`` and ``test_mode`` held at 0.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - TNS (ps)
     - Hold WNS SS / FF (ps)
     - Overflow
     - Utilization
   * - Global placement
     - +25.8
     - 0
     - +14.5 / +2.7
     - 0.099
     - 53.9%
   * - Detailed placement
     - +17.9
     - 0
     - +14.3 / +2.7
     -
     - 53.9%

Detailed placement moved cells 0.2 um on average and 16.0 um at most, with no
placement violation.

Worst paths
-----------

The worst ends at detailed placement, by unit, all meeting:

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Slack (ps)
     - What limits it
   * - Packetizer ``tx_flit``
     - ``tx_flit`` port
     - +17.9
     - 231 um to the north pins, 127 ps of buffers and 79 ps of wire;
       52 ends under 50 ps
   * - ``rx_flit`` port
     - Lane ``g_entry[*].data``
     - +19.5
     - 237 um from the north pins, 107 ps of buffers and 64 ps of wire;
       284 ends under 50 ps
   * - ``candidate_tag`` (completion unit)
     - ``candidate_tag``
     - +35.1
     - 24 gates, 650 ps of logic
   * - Lane ``read_select``
     - Response queue ``clear_half``, ``slot_tag``, ``flits_left``
     - +40.3
     - 26 gates, 689 ps of logic: head selection of the four lanes, then the
       queue's slot update
   * - ``rx_valid`` port
     - Lane ``write_select``
     - +41.0
     - 188 um of wire
   * - ``link_enable`` port
     - Tracker ``decide_hit``
     - +41.5
     - 11 gates

The placer left the lanes and the packetizer in the south half, next to the
reorder buffer and the response queue, and not beside the band as the plan
has them. The band ports then cross the slice. They meet their in-slice share
(30% and 35% of the period), with little to spare, and they are the first
paths to watch once the clock tree is in. The two logic paths above are the
deepest in the slice, together with the tracker's decide stage.

Checks
------

``make check-floorplan-slice`` passes every rule on this layout: 53.9%
utilization, ten fixed macros on the grid with their pins towards their
channels, no cell within 1.08 um of a macro, a tap in each of the 1,280 rows,
both edges in the order of their files on M5, signals up to M6, supply straps
and pins up to M7, every supply pin connected, and 11,386 scan flops with SE on
``scan_en``. ``make check-floorplan-slice-test`` damages a copy of the layout
(a turned macro, a cell in a halo, a pin on the wrong edge, a plain and
unpowered flop, an open SI, a row without taps) and a copy of the settings
(M7 as top layer), and the check reports each fault.

``make equiv-slice`` proves the netlist of global placement equal to the RTL
(exit 0, 12 s), with ``scan_en`` at 0 and ``scan_out`` taken off both sides.
``make equiv-slice-test`` turns one AND gate into an OR, and the check
answers not equivalent (exit 1). Every shape of VDD and VSS is connected
(``check_power_grid``). The early sign-off run on the placed DEF passes its
placement, constraint and SDC checks.

Views
-----

``make slice-views`` wrote ``frg_slice.lef`` and one Liberty view a corner
(``frg_slice_slow.lib``, ``frg_slice_fast.lib``) into
``build/frg_slice/views``, each from its own session and from the SDC without
port drivers. They rest on placement parasitics, ideal clocks and the SRAMs'
typical view, so their figures are estimates.

Not checked
-----------

* Clock tree, hold repair and routing: hold figures are of ideal clocks, and
  the SRAM inputs still need their hold buffers.
* Routability beyond the placer's overflow: no global route was run.
* IR drop: the grid was checked for connectivity only.
* Scan chains: SE joins ``scan_en`` through a tree of 254 buffers, 20 deep,
  and SI joins D until the chains are stitched.
* The density setting rests on single draws at each value.
