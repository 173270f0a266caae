Top scan: chains joined as the netlist says
===========================================

``top_signoff_1`` failed equiv and rtl on the same 64 macro inputs: the
stitch put a lockup latch between each slice's ``scan_out[k]`` and the next
slice's ``scan_in[k]`` (and one between the top's own segment and
``u_slice0``), so every slice scan input was driven by a latch that the
RTL does not have. The sign-off command compares every macro input with the
RTL's driver, and an inserted-port entry covers only the top's own ports.

The cause is where the latch stood, not what it does. A lockup latch is
needed where the chain crosses from one clock tree to another; it may sit
on either side of the boundary. We moved it inside the slice:

* ``flow/common/scan_stitch.tcl`` with ``SCAN_OUT_LOCKUP`` ends each slice
  chain on a ``DLLx1`` latch, open while ``clk`` is low, ahead of the
  ``scan_out`` port buffer (``scan_lockup_out_k``, listed under
  ``[[allow]]`` in ``signoff/frg_slice.toml``).
* At the top, a chain whose ``scan_out[k]`` is driven by a block's scan
  output keeps the RTL's connections: ``scan_in[k]`` to ``u_slice0``, slice
  to slice, and the top's own segment after ``u_slice7``, ending at the
  ``scan_out[k]`` port buffer. The only rewired net is the one into the
  inserted port ``scan_out[k]``. The top adds no latch (the stitch reports
  0 lockup latches).
* The stitch runs ``global_connect`` at its end, so the latches and port
  buffers have their supply in the placed database. This clears the
  floorplan check's listed miss on the placed slice.

The top's scan shift (``make scan-shift-top``) reads the chain order from
the stitch report and takes either order. Figures of the final run are in
the top's sign-off record.
