Clean checkout against the README
=================================

A clean checkout of commit ``1d17f4b`` with an empty ``build/`` and the
locked limits copied in (``signoff lock``: PASS). ``make signoff
SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` rebuilt both levels from the
sources (platform copy, synthesis, both layouts to GDS and the slice's
views, in about ten minutes) and then ran the slice's whole sign-off
(``slice_signoff_5``). The top's timing was read by ``signoff run
signoff/frg_top.toml --only slack,ir --out build/signoff/clean/frg_top`` on
the rebuilt top, since the top's whole run was not made (see the README).
The same checkout, one commit earlier (``69e35ee``), gave the slice's figures
of ``slice_signoff_4`` too.

Each figure is the worst slack of clock ``clk`` in mode ``func``, from the
sign-off command's own timing reports (``timing/func/<corner>/setup.rpt``
and ``hold.rpt``), in ps. The README's figures are those of
``f7_timing_1`` (layouts of commit ``82df347``).

.. list-table::
   :header-rows: 1

   * - Level, check
     - SS
     - TT
     - FF
     - README (``f7_timing_1``)
   * - ``frg_slice`` setup
     - +24.4
     - +70.0
     - +89.2
     - +24.4, +70.0, +89.2
   * - ``frg_slice`` hold
     - +17.7
     - +14.7
     - +9.8
     - +17.7, +14.7, +9.8
   * - ``frg_top`` setup
     - +53.6
     - +171.6
     - +223.6
     - +53.6, +171.6, +223.6
   * - ``frg_top`` hold
     - +15.0
     - +14.9 (``pclk`` +14.5)
     - +8.6
     - +15.0, +14.5, +8.6

The top's TT hold in the README is the lower of its two clocks
(``pclk``, +14.5 ps). Every figure is equal to the README's at the 0.1 ps
that both print. The slice's other figures in ``slice_signoff_4``
(synthesized cells 75,328, die 30,831 µm², wire 866,495 µm, power
79.16 mW) were not compared with an earlier run of these layouts, because
none recorded them.
