First four-state reset check
============================

``make xcheck`` simulates the synthesized netlist in four states from x with every other input
idle. All four resets are held for 32 ns from power-up with the clocks running, then released
together, and after 60 ns each reset is applied alone for 32 ns in turn. From the first release
on, the outputs are sampled every 0.1 ns:

=============================================== =============================================
Output                                          Must be known
=============================================== =============================================
hfi_arvalid, hfi_awvalid, hfi_wvalid            always
hfi_bready, hfi_rready, dlog_ready              always
strm_valid, strm_last, strm_error               always
csr_awready, csr_wready, csr_bvalid             always
csr_arready, csr_rvalid, csr_irq                always
hfi_araddr                                      while hfi_arvalid is high
hfi_awaddr, hfi_awid                            while hfi_awvalid is high
hfi_wstrb                                       while hfi_wvalid is high
strm_data                                       while strm_valid is high
csr_bresp                                       while csr_bvalid is high
csr_rdata, csr_rresp                            while csr_rvalid is high
scan_out                                        never (data of the last flop of each chain)
=============================================== =============================================

Results
-------

The netlist of the sources before the latest changes to the dirty-log FIFO and the harvester
passed, with every control output known from 3.9 ns after power-up. The netlist at synthesis input stamp ``87702f3301a1``
fails:

.. code-block:: text

   unknown: dlog_ready in 3940 of 4280 samples, first at 34.7 ns (power-up)
   FAIL xcheck: build/dv/flow/synth/mps.v, unknown after reset: dlog_ready (1 s)

In that netlist the clear handshake of the dirty-log FIFO stays unknown through every reset:
clear_state[0], clear_request, clear_acknowledge and its synchronizer, read_pointer, read_gray
and the pointer synchronizers, write_open and dlog_ready. None of them has a reset, because the
handshake is meant to carry the clear. A simulation of the RTL shows no unknown, because the
default arm of the clear state's case statement turns an unknown state into CLEAR_DRAIN. The
netlist has no such arm, so its four-state simulation never leaves x. Either these registers get
a reset, or it has to be shown that every power-up state reaches an open FIFO within the reset.

================================= ==================== ====================
Figure                            earlier sources      stamp 87702f3301a1
================================= ==================== ====================
control outputs unknown           0                    1 (dlog_ready)
payloads unknown while valid      0                    0
samples                           4,280                4,280
================================= ==================== ====================

The self-test cuts the D input of the register behind strm_valid, and the check reports
strm_valid unknown.

Not checked
-----------

Inputs stay idle, so no payload was seen with its valid high. The simulation has no delays, and
a reset shorter than 32 ns is not tried.
