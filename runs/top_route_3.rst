Top layout on the slice of 919fd8e
==================================

The slice of ``919fd8e`` has the same abstract as the one before, byte for
byte (``frg_slice.lef`` compared with the hand-off copy of
``handoff_8``), and new timing views. ``make synth-top top-finish
top-sources`` at the pinned thread counts (six for the stages and the first
ECO pass, eight for the closing passes) took 9 min 30 s from synthesis
(35,697 cells) with the floorplan, strip and scripts of
``runs/top_route_2.rst`` unchanged; ``signoff/frg_top.sources.toml`` came
out unchanged.

The ECO passes of ``mk/top.mk``, in the ECO's own extraction:

.. list-table::
   :header-rows: 1

   * - Pass
     - Before
     - After
   * - First ECO (setup and hold, power recovery, port buffers)
     - setup -4.6 ps (9 ends), hold -6.1 ps (1 end)
     - setup +19.5 ps, hold +9.0 ps
   * - Closing pass 1 (setup only, aiming 30 ps over)
     - setup +19.4 ps
     - setup +23.5 ps
   * - Closing pass 2
     - setup +23.5 ps
     - setup +23.5 ps
   * - Delay buffer on ``u_slice0/clk``
     - setup +23.5 ps, hold +9.0 ps
     - setup +23.5 ps, hold +9.0 ps

The delay buffer on the west slice's clock pin was added for the layout of
``runs/top_route_2.rst`` and is kept, as the make file scripts it; on this
layout the last pass changed neither figure. Detailed routing ended with
no violation. The sign-off figures are those of ``top_signoff_12``.
