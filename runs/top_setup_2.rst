Top setup at SS: the receive broadcast, the band's scan hops and the slices' clock pins
========================================================================================

The previous layout (``855a96a``) missed setup at SS by 299.5 ps in the
routed ECO's own two-corner view, on about 620 endpoints of the receive
broadcast to the outer slices. Four causes were found in turn, each from the
worst paths of a rebuilt layout. Figures below are from the ECO's view
(``5_2_route_eco.log``, both corners, extracted wires) and from path
reports on the final database at SS.

Receive broadcast
-----------------

The broadcast started at the link buffer's read pointer
(``u_link_rx.u_link0.read_pointer[1]``) and passed the buffer's 8:1 read
before the band's wire, 776 ps of data path to ``u_slice7/rx_flit``. The
buffer's head now stands in a register of its own, loaded with the entry
behind it as it leaves, so the broadcast starts at a register and a 2:1
choice with the bypass (``05f23d0``). All twelve bench runs pass with the
same figures. On the next layout the worst broadcast path started at
``u_link_rx.u_link0.count[1]`` and had +0.3 ps, and the worst setup was
-141 ps on a scan input in the band.

Scan hops after the last slice
------------------------------

Sign-off times scan inputs (SI) in func too, since the flops' setup checks
there do not depend on the scan enable. The band's eight segments follow
``u_slice7``'s chains, which end on lockup latches that launch at the
falling edge, so the first hop of each segment has half a period. The
stitch cut the band's flops into eight x ranges, so chain 0's first flop
stood above ``u_slice1``, about 800 um from ``u_slice7``'s pins: -877 ps
once layout stopped timing SI at the func period (a trial exception,
withdrawn). The segments are now cut across the band, and each walks west
from the east end (``SCAN_FROM_END``). No SI path is in the failing lists
since.

The hop from one slice's lockup latch to the next slice's scan input is the
same kind of half-period path (-24.5 ps), but inside the slice's view, where
the top can't shorten it. It carries nothing in func, where every scan flop
of the slice has its scan enable held at 0. The top's SDC takes its setup
out in func, and flat timing checks that every endpoint behind the slices'
64 scan inputs is an SI whose SE the case analysis holds at 0 (64 of 64;
with ``scan_en`` left free the check fails on all 64).

Clock skew in the band
----------------------

The top's clock tree had 80 ps of useful skew, kept for the broadcast. It
left the top's registers in two groups (about 462 and 549 ps at SS) and the
port reference, the register nearest their mean, moved between them from
one layout to the next: the pass-through outputs missed by 26 ps on one
layout and the L2 inputs by 31 ps on the next. With the broadcast fixed in
the RTL, the tree now balances every register (``8930fc1``), and the top's
17,558 registers clock between 520 and 569 ps.

The slices' clock pins
----------------------

The tree builder balances each slice by the insertion in its timing view
(253 to 316 ps from its minimum to its maximum tree path), and left the
eight pins 25 ps apart. The slices' registers clock on average about 285 ps
after the pin, so the earliest slices' registers were ahead of the top's
and their ``l2_rsp_ready`` inputs missed by up to 22 ps, while every slice
output had 33 to 95 ps in hand. After the tree, each slice pin more than
half a buffer earlier than the port reference less 265 ps gets delay
buffers (``flow/common/cts_post.tcl``, ten BUFx2 in all):

.. list-table::
   :header-rows: 1

   * - Slice
     - Pin clock after the tree (ps)
     - After the delay buffers (ps)
   * - ``u_slice0``
     - 263.0
     - 300.5
   * - ``u_slice2``
     - 245.2
     - 299.0
   * - ``u_slice5``
     - 240.8
     - 296.9
   * - ``u_slice7``
     - 263.1
     - 302.0

(placement estimate at the tree stage, port reference at 565.5 ps).

Power recovery
--------------

The ECO's power recovery had taken the pass-through outputs down to the
estimate's last picosecond, and the routed extraction then read them 26 ps
short. It now keeps the setup margin, which is 20 ps at the top.

Result
------

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup WNS SS (ps)
     - Violations
     - Hold WNS (ps)
     - Worst endpoint
   * - ``top_route_5`` (``855a96a``)
     - -299.5
     - about 620
     - 
     - ``u_slice7/rx_flit``
   * - ``top_route_6``, head register
     - -141.3
     - 14
     - +8.0
     - a band SI (scan hop)
   * - ``top_route_8``, balanced tree, scan from the east
     - -23.2
     - 7
     - +8.9
     - ``u_slice5/l2_rsp_ready``
   * - ``top_route_10`` (``237cecb``), slice pins set from the reference
     - +22.4
     - 0
     - +8.9
     - 

Runs 7 and 9 were trials between these (an SDC exception on every SI at
the func period, withdrawn, and slice pins levelled with the latest slice
only, -10.7 ps). A rebuild of ``top_route_10`` from scratch gave the same
figures and a GDS of the same size.

Flat timing of the final layouts with the layouts' own SPEF (one extraction
for both corners, so no sign-off figure) then read setup +23.7 ps and hold
+24.4 ps at SS, and hold +8.9 ps at FF, with no failing endpoint.
