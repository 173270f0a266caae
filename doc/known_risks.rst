Trinidad-FRG known risks
========================

The requirements name four risks in the block: the one-cycle link
allocator fed by masks from eight slices, the bank select of the reorder
buffer inside the SRAM read cycle, the band's tracks shared by the
pass-through bus and both crossbars, and IR drop with 1.5 mW per macro. The
new memory release is a fifth, since it doubles the macros to 80. This
document gives what the routed layouts show for each one. The measurement
is called ``known_risks_1``.

``make report-known-risks`` runs ``scripts/reports/known_risks.tcl`` in the
place-and-route tool, once on the slice and once on the top, and writes its
tables under ``build/reports/known_risks/`` (``frg_slice.txt``,
``frg_top.txt``, ``macros.txt`` and the full worst paths in ``*.path``).
Each session reads the level's routed database (``6_final.odb``), its
routed ECO extraction (``5_2_route_eco.spef``), the constraints of mode
``func`` with propagated clocks and the SS Liberty. The top is timed with
the slice's slow Liberty view, and the slice with the memory's typical
Liberty, which is the only one the release has. A session takes under ten
seconds. The layouts measured are the slice of 02:53 and the top of 05:18
on 24 December.

On the release candidate's layouts
----------------------------------

The same report ran again as ``known_risks_2`` on the layouts of commit
``82df347``, rebuilt from a clean checkout of ``1d17f4b``, with the IR
figures of ``slice_signoff_5`` and of the top's ``ir`` group in
``clean_checkout_1``. Its tables are committed in ``runs/known_risks_2/``.
The sections below keep the figures of ``known_risks_1`` on the earlier
layouts; where they differ, ``known_risks_2`` gives:

.. list-table::
   :header-rows: 1

   * - Risk
     - ``known_risks_2``
   * - Link allocator
     - Worst setup into the allocator's registers +73.5 ps at SS (the
       credit return from its port buffer), the worst path from the
       allocator's own state +82.9 ps with 24 cells. Mask registers 50.6
       to 349.6 µm from the staging registers to the centre.
   * - Reorder-buffer read
     - Worst setup from a reorder macro's read data +384.0 ps at SS, 3 cells
       and 159.5 µm of wire (``u_rob_ram1`` to the response queue), on the
       macro's typical-only model with the 10% derate; from the tag macros
       +480.5 ps.
   * - Band tracks
     - Busiest cut at x = 498.0 µm: 2,376 of 4,661 free tracks used (51.0%),
       M6 65.2% and M4 54.3%; at the quarter cuts 30.0% and 28.7%.
   * - IR drop
     - Slice 0.693% VDD and 0.703% VSS, top 1.337% VDD and 1.557% VSS;
       together 2.030% and 2.260% of the 3%.
   * - Macros
     - The ten macros of each slice at the places listed below, unchanged.

The top's IR figures of ``known_risks_2`` are too low. The ``ir`` group of
``clean_checkout_1`` ran without the ``power`` check, and its analysis
counted only the top's own 66.3 mW, not the eight slices' 79.16 mW each.
The top's whole run ``top_signoff_3`` counts the block's 699.6 mW and gives
1.49% on VDD (10.40 mV, in the band at (399.71, 315.09)) and 1.58% on VSS
(11.04 mV); with the slice's 0.69% and 0.70% that is 2.18% and 2.28% of the
3%. The tables in ``runs/known_risks_2/`` keep the run's figures as it
printed them.

On the layouts of 139eaf4
-------------------------

The report ran a third time as ``known_risks_3`` in a clean checkout of
``b4fd0d8`` on the layouts of ``139eaf4`` (seven-entry response queue,
releases in queue order), with the IR figures of ``slice_signoff_13`` and
``top_signoff_10``. Its tables are committed in ``runs/known_risks_3/``.

.. list-table::
   :header-rows: 1

   * - Risk
     - ``known_risks_2``
     - ``known_risks_3``
   * - Link allocator, worst setup into its registers at SS
     - +73.5 ps (the credit return from its port buffer)
     - +28.0 ps (the credit return, from a repair buffer after its port
       buffer)
   * - Link allocator, worst path from its own state
     - +82.9 ps, 24 cells
     - +28.3 ps, 22 cells
   * - Link allocator, worst path from the centre mask registers
     - +119.2 ps, 17 cells
     - +198.4 ps, 14 cells
   * - Reorder-buffer read, worst setup from a reorder macro
     - +384.0 ps
     - +273.6 ps, 4 cells and 181.2 µm of wire (``u_rob_ram5`` to slot 6
       of the response queue)
   * - Tag macros' read data
     - +480.5 ps
     - +456.9 ps
   * - Band tracks, busiest cut
     - 51.0% of the free tracks
     - 51.3% at x = 495.0 µm (2,392 of 4,661), M6 62.3% and M4 60.5%;
       at the quarter cuts 30.0% and 28.9%
   * - IR drop, slice and top together
     - 2.18% and 2.28% (from ``top_signoff_3``)
     - 2.08% VDD and 2.23% VSS of the 3%
   * - Macros
     - 80, at the places listed below
     - the same places

The allocator keeps the least margin of the four, 28 ps at SS, and its
worst paths no longer come from the mask registers but from its own state
and the credit return. The reorder read lost 110 ps to the longer wire to
the seven queue slots and still has more than a quarter of the cycle.

On the layouts of b70e8fd
-------------------------

The report ran a fourth time as ``known_risks_4`` on the layouts of
``slice_signoff_14`` and ``top_signoff_11`` (read-first write registers, a
12.96 µm south strip), with the IR figures of those runs. Its tables are
committed in ``runs/known_risks_4/``.

.. list-table::
   :header-rows: 1

   * - Risk
     - ``known_risks_3``
     - ``known_risks_4``
   * - Link allocator, worst setup into its registers at SS
     - +28.0 ps (the credit return)
     - +25.4 ps, 22 cells, from its own state (``single_names``)
   * - Link allocator, worst path from the centre mask registers
     - +198.4 ps, 14 cells
     - +188.1 ps, 15 cells
   * - Reorder-buffer read, worst setup from a reorder macro
     - +273.6 ps
     - +268.3 ps, 6 cells and 134.0 µm of wire (``u_rob_ram6`` to slot 6)
   * - Tag macros' read data
     - +456.9 ps
     - +452.5 ps
   * - Band tracks, busiest cut
     - 51.3% at x = 495.0 µm
     - 50.9% at the busiest cut, x = 492.0 µm (2,379 of 4,672); 30.6% and 28.7% at the quarter cuts
   * - IR drop, slice and top together
     - 2.08% VDD and 2.23% VSS of the 3%
     - 2.34% VDD and 2.35% VSS
   * - Macros
     - 80, at the places listed below
     - 80, the slices 2.16 µm higher on the die

The allocator keeps the least margin, 25.4 ps at SS.

On the layouts of 919fd8e
-------------------------

The report ran a fifth time as ``known_risks_5`` on the layouts of
``slice_signoff_15`` and ``top_signoff_12`` (the same-cycle successor's
wait and the contested pair ranking, the same floorplans), with the IR
figures of those runs. Its tables are committed in ``runs/known_risks_5/``.

.. list-table::
   :header-rows: 1

   * - Risk
     - ``known_risks_4``
     - ``known_risks_5``
   * - Link allocator, worst setup into its registers at SS
     - +25.4 ps, 22 cells, from its own state (``single_names``)
     - +29.8 ps, 22 cells, from its own state (``relaxed_free[5]`` to
       ``higher_older``)
   * - Link allocator, worst path from the centre mask registers
     - +188.1 ps, 15 cells
     - +38.5 ps, 20 cells and 163.0 µm of wire (``received_links[30]`` to
       ``relaxed_names[29]``)
   * - Reorder-buffer read, worst setup from a reorder macro
     - +268.3 ps, 6 cells and 134.0 µm of wire (``u_rob_ram6`` to slot 6)
     - +240.3 ps, 6 cells and 194.5 µm of wire (``u_rob_ram0`` to slot 6)
   * - Tag macros' read data
     - +452.5 ps
     - +455.6 ps
   * - Band tracks, busiest cut
     - 50.9% at x = 492.0 µm (2,379 of 4,672); 30.6% and 28.7% at the
       quarter cuts
     - 51.4% at x = 487.0 µm (2,401 of 4,672); 30.4% and 29.0% at the
       quarter cuts
   * - IR drop, slice and top together
     - 2.34% VDD and 2.35% VSS of the 3%
     - 2.35% VDD and 2.39% VSS
   * - Macros
     - 80, the slices 2.16 µm higher on the die
     - 80, at the same places

The allocator keeps the least margin, 29.8 ps at SS. Its worst path from
the centre mask registers now runs from the register of ``u_slice7``'s
mask with 20 cells and 163.0 µm of wire (15 cells and 126.0 µm from
``u_slice6``'s before) and keeps 38.5 ps; the cause of the 150 ps drop was
not examined, and every path still meets timing in ``top_signoff_12``.

Link allocator
--------------

The allocator at the band centre ANDs each slice's link mask with the
credit state, arbitrates and takes the credit in one cycle (specification,
*Link transmit*). Each slice's mask leaves the slice on ``tx_links``, is
registered in the staging FIFO above the slice (``descriptor_links``) and
crosses the band in the next cycle to ``received_links`` beside the
allocator. From there it goes through the descriptor queue into the
allocator. The ten worst setup paths that end at the allocator's own
registers (``u_link_tx.u_allocator.*``) have slacks from +62.2 to +81.3 ps
and 16 to 20 cells, buffers included.

.. list-table:: Worst setup paths at SS
   :header-rows: 1
   :widths: 36 10 8 10 36

   * - Start
     - Slack (ps)
     - Cells
     - Wire (µm)
     - End
   * - ``u_allocator.relaxed_free[4]``
     - +62.2
     - 19
     - 118.7
     - ``u_allocator.gen_link[2].transfer_count[2]``
   * - ``received_links[11]`` (slice 2)
     - +70.3
     - 20
     - 130.9
     - ``u_allocator.gen_age[2].gen_pair[6].higher_older``
   * - ``u_stage7.descriptor_valid``
     - +266.5
     - 12
     - 357.7
     - ``received_valid[7]``
   * - ``u_stage7.descriptor_links[3]``
     - +344.5
     - 10
     - 353.3
     - ``received_links[31]``

The wire column is the Manhattan length from pin to pin along the path. So
the allocation cycle has about 62 ps left, and the cycle of wire across the
band has 266 ps or more, which is where there is room to spare. The worst
path from a mask register into the allocator is 8 ps behind the worst path
of the allocator itself.

The table below gives, for each slice, the distance from its ``tx_links``
pins to its staging registers and from those to the centre registers, as
the mean of the four bits, with the worst setup slack into each register.
The slack into the staging register includes the slice's own output delay,
as its Liberty view gives it.

.. list-table:: Link masks by slice
   :header-rows: 1

   * - Slice
     - Pin to staging (µm)
     - Staging to centre (µm)
     - Into staging (ps)
     - Into centre (ps)
     - Centre to queue (ps)
   * - ``u_slice0``
     - 93.2
     - 253.0
     - +366.7
     - +387.6
     - +316.2
   * - ``u_slice1``
     - 85.5
     - 146.1
     - +440.2
     - +513.9
     - +377.5
   * - ``u_slice2``
     - 92.8
     - 24.8
     - +378.3
     - +740.1
     - +280.7
   * - ``u_slice3``
     - 71.2
     - 25.5
     - +434.2
     - +730.5
     - +298.2
   * - ``u_slice4``
     - 92.1
     - 115.3
     - +357.3
     - +579.8
     - +487.1
   * - ``u_slice5``
     - 70.8
     - 113.1
     - +437.6
     - +591.2
     - +498.0
   * - ``u_slice6``
     - 70.0
     - 240.7
     - +401.8
     - +457.1
     - +496.1
   * - ``u_slice7``
     - 70.7
     - 350.3
     - +423.2
     - +344.5
     - +545.2

Note that the staging registers of ``u_slice2`` and ``u_slice3`` stand close
to the centre, so their slice pins are 71 to 93 µm away instead. No mask
travels more than 421 µm from its slice pin to the centre, in two cycles.

Reorder-buffer read
-------------------

The reorder buffer is four pairs of ``fakeram7_128x64`` (specification,
*Reorder-buffer pair choice*). A release reads one or two pairs at one row,
and the pair select after the read falls in the same cycle as the macro's
read, on wires from eight macros that span 70.6 × 92.9 µm of the slice. We
timed every path through the read data (``rd_out``) of the eight reorder
macros and, for comparison, of the two tag-state macros.

.. list-table:: Worst setup paths from the macros' read data at SS (estimates)
   :header-rows: 1
   :widths: 30 10 8 10 42

   * - Start
     - Slack (ps)
     - Cells
     - Wire (µm)
     - End
   * - ``u_rob_ram5.u_macro/rd_out[47]``
     - +350.8
     - 2
     - 191.8
     - ``u_queue.g_slot[3].g_half[1].data[111]``
   * - ``u_rob_ram1.u_macro/rd_out[43]``
     - +355.5
     - 4
     - 195.3
     - ``u_queue.g_slot[3].g_half[1].data[107]``
   * - ``u_tag_ram0.u_macro/rd_out[48]``
     - +491.7
     - 3
     - 30.8
     - ``u_queue.response_fields[17]``

The worst path is the macro's clock to ``rd_out`` (239.8 ps), then the
select (``AO332x1`` and ``OR4x1``, 260 ps with their wire) into a response
queue slot. Every path ends at a register, so the response port is not on
it. The memory has a typical Liberty view only, and ``frg_slice.sdc``
derates its cell delay by 10% late and 10% early, so the 239.8 ps already
carries about 22 ps of derate. Every figure here is an estimate for that
reason. With 350 ps left, the read would still fit if the macro's clock to
output took 590 ps instead of 240 ps.

Band tracks
-----------

The band runs from the slices' north edge to the core's north edge, y =
304.56 to 385.56 µm here (the 79.92 µm band and the halo above the slices).
We decoded every routed signal wire of the top and kept the horizontal
segments inside that range. A track is used at a cut when a segment on it
crosses the cut, and available when it lies in the range and no supply wire
of its layer covers it there (half the width plus the spacing of the
layer). Each crossing net is given a class by the registers or ports behind
it, through buffers and logic: the pass-through bus (``u_xq_pipe``,
``xq_*``), the transmit crossbar (``u_link_tx``), the receive broadcast
(``u_link_rx``), slice outputs and other. The busiest cut was found by
counting segments at every micron of x.

.. list-table:: Used and available tracks across the band (M2 / M4 / M6)
   :header-rows: 1

   * - Cut
     - x (µm)
     - M2
     - M4
     - M6
     - Used
     - Pass-through
     - Crossbars
   * - Quarter
     - 222.9
     - 504 / 1,800
     - 530 / 1,688
     - 353 / 1,170
     - 29.8%
     - 505
     - 831
   * - ``xq`` stage 1
     - 216.9
     - 429 / 1,803
     - 659 / 1,688
     - 389 / 1,170
     - 31.7%
     - 509
     - 873
   * - Centre
     - 445.9
     - 517 / 1,800
     - 833 / 1,688
     - 650 / 1,170
     - 42.9%
     - 507
     - 1,394
   * - Busiest
     - 493.0
     - 716 / 1,803
     - 884 / 1,688
     - 769 / 1,170
     - 50.8%
     - 511
     - 1,666
   * - Three quarters
     - 668.8
     - 425 / 1,800
     - 569 / 1,688
     - 360 / 1,170
     - 29.1%
     - 513
     - 802
   * - ``xq`` stage 2
     - 672.6
     - 445 / 1,803
     - 590 / 1,688
     - 343 / 1,170
     - 29.6%
     - 504
     - 811

M3, M5 and M7 run north to south and carry no wire across any of these
cuts. The busiest cut is 47 µm east of the centre, where the transmit
crossbar (933 tracks) and the receive broadcast (733) meet the whole
pass-through bus. There M6 is 66% used and M4 52%. On M4 and M6
alone it is 1,653 of 2,858 tracks (58%), close to the 60% that the
specification's *Band tracks* section estimated for the centre. Note that
M2 also holds the cells' pin access, which the count does not subtract, so
its available figure is high.

IR drop
-------

The IR figures are those of the sign-off command's static analysis, read
from the rail logs and voltage maps under ``build/signoff/frg_slice/ir/``
and ``build/signoff/frg_top/ir/``. The slice's run gave its ten macros
44.84 mW in all, 4.48 mW each, so its drop is above what the estimated
1.5 mW per macro would give. The top's figures are those of its whole run
``top_signoff_2``, whose ``ir`` check passed.

.. list-table:: Worst static drop, 0.7 V supply
   :header-rows: 1

   * - Level
     - Rail
     - Drop
     - Share of supply
     - Budget
     - Worst node
   * - ``frg_slice``
     - VDD
     - 4.85 mV
     - 0.693%
     - 1%
     - ``u_completion.u_tag_ram0.u_macro`` (96.29, 56.16)
   * - ``frg_slice``
     - VSS
     - 5.12 mV
     - 0.731%
     - 1%
     - ``clkbuf_macro_8`` (86.29, 66.96)
   * - ``frg_top``
     - VDD
     - 9.61 mV
     - 1.373%
     - 2%
     - ``rebuffer14769`` (365.69, 315.09)
   * - ``frg_top``
     - VSS
     - 10.50 mV
     - 1.500%
     - 2%
     - ``load_slew23523`` (484.27, 385.02)
   * - Both
     - VDD
     -
     - 2.066%
     - 3%
     -
   * - Both
     - VSS
     -
     - 2.231%
     - 3%
     -

Each level is within its share, and the sum is within 3% on both rails,
with 0.77% left on VSS. The sum adds the two worst nodes, which lie at
different places, so it is an upper bound.

Memory release
--------------

The build has no ``memory-check`` target. The check of the release is
``make check-macros`` (``mk/platform.mk``), which first compares the
platform copy with the installed kit and then runs
``scripts/check_macro_depth.py`` over the copy's views and both synthesized
netlists. ``make report-macros-gds`` (``mk/reports.mk``) runs the same
script on the GDS of both levels. ``make check-macros`` checked 93 inputs
without finding a 256-word macro, and then failed because the slice's
placed DEF (``3_place.def``), which it also reads, has not been written in
this build. We did not make that DEF, to leave the slice's build as the
sign-off run was reading it. The same script on the routed views (both
levels' ``6_final.def``, ``6_final.v`` and ``6_final.gds``, the slice's LEF
abstract and slow Liberty) passed, with no 256-word macro in any of the 8
files. The memories have no layout in the kit, so their GDS cells are empty
and are judged by name.

Each slice places its ten macros as below, in µm from the slice's origin.
The slices are all placed R0 with their origins at y = 12.96 µm and x =
1.296, 113.184, 225.072, 336.96, 448.848, 560.736, 672.624 and 784.512 µm
for ``u_slice0`` to ``u_slice7``. The 80 macros with their locations on the
die are in ``build/reports/known_risks/macros.txt``.

.. list-table:: Macros of one slice, each 16.72 × 21.6 µm
   :header-rows: 1

   * - Instance (``u_completion.``)
     - Lower left (µm)
     - Orientation
   * - ``u_rob_ram0`` to ``u_rob_ram3``
     - (1.080, 45.360), (1.080, 69.120), (1.080, 92.880), (1.080, 116.640)
     - MY
   * - ``u_rob_ram4`` to ``u_rob_ram7``
     - (54.952, 45.360), (54.952, 69.120), (54.952, 92.880), (54.952, 116.640)
     - R0
   * - ``u_tag_ram0``, ``u_tag_ram1``
     - (87.932, 45.360), (87.932, 69.120)
     - R0

What was not run
----------------

Only setup at SS in mode ``func`` was timed. Hold, the fast corner and mode
``shift`` were not, and the top was timed with the slices as Liberty views,
not flat. The reorder read was not timed at a slow corner of the memory,
which does not exist. IR drop was not rerun with 1.5 mW per macro. The track count
leaves out cell obstructions and the router's own blockages.
