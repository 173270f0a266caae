Slice whole run with the holds case
===================================

``make signoff SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` in a clean checkout
of commit ``1d17f4b`` with an empty ``build/`` (the bench's ``holds`` case
and ``patience = 6``). Both levels were rebuilt from the sources, then the
slice's whole run had the machine to itself except for the top's
``--only`` runs of ``clean_checkout_1`` in its last 30 minutes.

::

  PASS  equiv        6 of 6 items passed, 353 s
  PASS  bench        15 of 15 items passed, 354 s
  PASS  slack        36 of 36 items passed, 707 s
  PASS  lvs          7 of 7 items passed, 712 s
  PASS  rtl          6 of 6 items passed, 993 s
  PASS  drc          3 of 3 items passed, 2180 s
  PASS  gatesim      24 of 24 items passed, 2207 s
  PASS  mutants      2 of 2 items passed, 2250 s
  PASS  ir           2 of 2 items passed, 2750 s
  PASS  exceptions   3 of 3 items passed, 7364 s
  PASS  constrained  19 of 19 items passed, 7365 s
  PASS  sdc          20 of 20 items passed, 7367 s
  PASS  goals        1 of 1 items passed, 0 s
  setup_slack_ns=0.02442 hold_slack_ns=0.009784 synth_cells=75328 die_area_um2=30831
  SIGNOFF PASS frg_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Timing from the run's own reports (mode ``func``), in ps:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS
     - Hold WNS
   * - SS
     - +24.4
     - +17.7
   * - TT
     - +70.0
     - +14.7
   * - FF
     - +89.2
     - +9.8

Static IR drop 0.69% on VDD (4.85 mV) and 0.70% on VSS (4.92 mV) against
1%. Power 79.16 mW. The die is 30,831 µm² against the goal of 32,500 µm².

The timing audit that the ``sdc``, ``clocks``, ``exceptions`` and
``constrained`` groups share ran on one thread for about 112 minutes,
inside the 120 that ``patience = 6`` allows and well past the 60 of the
default; ``slice_signoff_3`` had needed about 40 on the SDC of that time.
The mutants check kept two survivors, the ``decide_hit`` term and the
``ROUTE_ROB`` bit, which no port can show (``tb/README.rst``); the
successor-lookup survivor of ``slice_signoff_4`` is caught by ``holds``.
The bench's runs took 41 s together (the command asks for under 40). The
record check does not apply to a ``--record`` run: this run wrote the
slice's 47 figures to ``runs/signoff.csv``. The whole list is in
``runs/signoff/frg_slice_5.txt``.
