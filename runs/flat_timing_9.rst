Flat timing of the layouts of 919fd8e
=====================================

``make report-flat-timing FLAT_SIGNOFF=<folder>`` (two threads), with the
folder's ``frg_slice`` and ``frg_top`` linked to the outputs of the whole
runs ``slice_signoff_15`` and ``top_signoff_12``, read the netlists and
SPEF that the sign-off command exported and extracted, while
``top_signoff_12`` was still in its DRC. All eight slice copies carry their
own parasitics; one corner a session, 61 s and 4.9 GB at SS, 57 s at FF.
Port budgets count from the register nearest the mean of the top's 17,558
register clock pins: 623.8 ps at SS, 396.7 ps at FF.

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Failing endpoints
   * - SS
     - +18.3
     - +23.4
     - 0
   * - FF
     - +208.8
     - +7.8
     - 0

Both corners end ``flat_timing: PASS``. The pass-through output that
missed by 1.2 ps on the layouts of ``b70e8fd`` (``runs/flat_timing_8.rst``)
is no longer among the 200 worst paths at SS.

The worst setup path of each class at SS (``build/reports/flat/SS.txt``):

::

  band to band     +184.2 ps  u_apb_regs.u_bridge.request_address[10] -> u_apb_regs.u_register_file.read_data[4]
  port to band      +25.7 ps  link_rx_flit[107] -> u_link_rx.u_link0.input_flit[107]
  inside a slice    +18.3 ps  u_slice2/u_completion.candidate_tag[2] -> u_slice2/u_completion.u_queue.read_avoid[2]
  port to slice     +19.6 ps  l2_rsp_ready[7] -> u_slice7/u_completion.u_queue.g_slot[6].g_half[0].u_gate.u_icg/ENA
  band to slice     +79.8 ps  u_link_rx.u_link3.count[2] -> u_slice1/u_completion.g_lane[3].u_lane.write_select[0]
  slice to band     +64.3 ps  u_slice7/scan_lockup_out_5/Q -> u_link_tx.u_stage6.launch_links[1]/SI
  slice to port     +19.1 ps  u_slice0/u_completion.u_queue.response_valid -> l2_rsp_valid[0]

The worst hold path at FF is inside a slice, +7.8 ps
(``u_slice1/u_packetizer.tx_flit[64]`` to ``tx_flit[58]``'s scan input),
the slice's own worst hold in ``slice_signoff_15``.
