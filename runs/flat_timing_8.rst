Flat timing of the layouts of b70e8fd
=====================================

``make report-flat-timing`` (two threads) read the netlists and SPEF that
the sign-off command exported and extracted in the whole runs
``slice_signoff_14`` and ``top_signoff_11`` (``build/signoff/frg_slice`` and
``build/signoff/frg_top`` linked to them), while ``top_signoff_11`` was still
in its DRC. All eight slice copies carry their own parasitics; one corner a
session, 96 s and 5.0 GB at SS, 92 s at FF. Port budgets count from
``u_link_tx.u_stage1.gen_entry[5].stored[66]``, 669.1 ps at SS.

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Failing endpoints
   * - SS
     - -1.2
     - +24.8
     - 1
   * - FF
     - +187.9
     - +8.7
     - 0

SS ends ``flat_timing: FAIL negative slack at SS`` on one path, band to
port: ``u_xq_pipe.u_stage2.out_data[72]`` to ``xq_out_data[72]``, -1.2 ps.
The top's sign-off, which times the slices by their Liberty views, gives
that level +3.8 ps of setup at SS. The flat reading takes the port
reference from the mean of the top's registers as it finds them with the
slices' own netlists, and the pass-through output's budget counts from it.
The receive broadcast, the limit of the top's layout, keeps +2.3 ps flat
(band to slice, ``u_slice1``). The miss is listed; it was not repaired,
since an ECO would have needed the top's whole run again.

The worst of each class at SS:

::

  band to band      +7.8 ps   u_apb_regs.u_bridge.request_address[11] -> u_apb_regs.u_register_file.read_data[5]
  band to port      -1.2 ps   u_xq_pipe.u_stage2.out_data[72] -> xq_out_data[72]
  inside a slice   +16.1 ps   u_slice0/...g_lane[3].u_lane.tag_copy[6] -> u_slice0/...u_queue.read_avoid[3]
  port to slice    +18.5 ps   l2_req_valid[0] -> u_slice0/u_ingress.l2_req_ready
  band to slice     +2.3 ps   u_link_rx.u_link3.count[1] -> u_slice1/...g_lane[3].u_lane.write_select[3]
  slice to band    +19.6 ps   u_slice0/...g_lane[3].u_lane.rx_credit -> u_link_rx.returned[3]
  slice to port    +41.5 ps   u_slice6/...u_queue.response_status[1] -> l2_rsp_header[209]
