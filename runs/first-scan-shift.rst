First scan shift simulation
===========================

``make scan-shift`` shifts a pattern through all 16 chains of the newest layout netlist in the
simulator, in four states from x with the kit's cell models and the register file models, at
scan_mode 1 and scan_en 1 with scan_clk at 10 ns. Each chain gets its own pseudo-random sequence,
so a chain that ends on another chain's output is caught. Lengths come from the chain lines of the
scan stage's log. The expected polarity is traced in the netlist: each scan flop inverts through
QN, and so does each inverter on a link. The shift runs for the longest chain and 160 cycles
more, and every bit of scan_out[i] from cycle L on must equal the bit shifted in L cycles before,
with L the chain's length.

Results
-------

Sources at synthesis input stamp ``87702f3301a1``, flow through routing, 3 s in all:

.. code-block:: text

   chain 9: 993 flops, inverted, ok
   chain 10: 298 flops, not inverted, ok
   chain 11: 345 flops, inverted, ok
   PASS scan-shift: 16 chains, 13842 flops, each pattern out of its own scan_out (3 s)

The placed and clock tree netlists passed as well. The first trace of the placed netlist
reported chains 3 and 4 as ending while the simulation found them correct: the placement had put
a CKINVDCx20 on two links, which the trace did not count as an inverter. It now does.

Faults
------

Each fault was made in a copy of a layout netlist. The first is the self-test
(``make scan-shift-selftest``).

================================================ =============================================
Fault                                            Result
================================================ =============================================
scan input of one flop cut (chain 10)            chain 10 ends after 290 flops, no length fits
one flop bypassed (chain 3)                      output follows the pattern after 991 flops
link taken from chain 12 into chain 3            no length fits chain 3
report one flop short (chain 5)                  output follows the pattern after 992 flops
================================================ =============================================

Not checked
-----------

The simulation has no delays, so hold on the shift paths is left to timing. Capture (scan_en
low) is not simulated, and the functional clocks stand still while scan_mode is 1.
