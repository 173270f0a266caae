Slice to GDS, first pass
========================

The slice was taken from the placed netlist through scan stitching, the
clock tree, routing and the timing ECO to GDS, with ``make slice-finish
slice-views``, eight threads. Each stage of the layout runs in seconds to a
minute on this machine, so every fix below was tried on a whole run. The
trial runs went to a scratch work area and the final one was copied into
``build/frg_slice``.

What the runs found
-------------------

The first route left six M4 spacing faults, each at the lowest pin of a
reorder-buffer memory, 48 nm above its bottom edge, where the memory below
abutted it. Stacked memories now keep one 2.16 um grid step apart, and the
slice routes with no violations.

The first whole sign-off run failed ``equiv`` and ``rtl`` on four memory
clock pins. After the tree the memories are hung on the nearest register
leaf, and four had landed on leaves behind clock gates. A memory now joins
only a leaf whose tree heads its own clock net. A later run failed
``clocks`` with 78 ps of clock slew at TT (limit 60) on a leaf that carried
two memories, so each memory now gets its own copy of the leaf buffer.

Sign-off then showed 1,440 hold misses at FF (worst -44 ps), from the
receive inputs into lane registers behind clock gates, that the flow had
reported met. The port budgets are set against the register nearest the
mean clock arrival, and the flow read the SDC after the tree before any
wire was estimated, so it picked a pin about 40 ps early. Our first
reading was that repair with both corners loaded misjudged the gated
registers, and a hold pass at each corner alone was tried: it mended FF,
but its buffers on shared input wires broke setup at SS by up to 174 ps,
and a run with no repair after global routing missed setup at SS by
133 ps. Both were dropped. The flow now estimates the wires before it reads
the SDC, and a timing ECO on the routed layout (``flow/common/eco_hold.tcl``)
extracts the wires, reads the SDC again, repairs setup and hold at both
corners together and routes again only the touched nets.

The top showed that the slice's registers clock up to about 40 ps after
the top's at FF, and the L2 wires of the top, 2 um from pin to pin, have no
row for a hold buffer. The slice inputs therefore keep 30 ps of hold before
the mean arrival (``constraints/frg_slice.sdc``).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Item
     - First route
     - This run
   * - Router violations
     - 6 (M4 spacing)
     - 0
   * - ECO before, setup / hold
     - not run
     - +10.4 / -6.3 ps (86 ends)
   * - ECO after, setup / hold
     - not run
     - +3.3 / +5.1 ps
   * - Memory clock pins
     - 4 behind clock gates
     - each on its own leaf buffer

The ECO figures are the flow's, with both corners in one session and the
wires extracted by the flow's rules. The sign-off run on this layout is
recorded in ``slice_signoff_1.rst``.
