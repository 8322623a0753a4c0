First equivalence proof
=======================

``make equivalence`` proves the newest netlist of the flow equal to the RTL in two jobs. The
first compares a reference written from the RTL with the synthesized netlist. Registers are left
free, and the checker is guided by the inner stages of synthesis. The second compares the
synthesized netlist with the layout netlist register by register, the netlist being written from
the newest layout database where the stage left no Verilog. Both jobs hold scan_en and scan_mode
at 0, list all five clocks with the glitch rule off, and compare the design without scan_out.
Only a proof of both passes.

Why two jobs
------------

A single job from the RTL to the placed netlist was proved in 12 s. The clock tree stage copies
clock gates to groups of their registers: the routed netlist holds 2,590 clock gates, 1,339 of
them copies, against 1,251 at placement. No relation from the synthesis stages covers the copies, and the single job
against the clock tree netlist ended undecided at its 900 s budget, as did the same job without
the stages on the placed netlist. The netlist-to-netlist job pairs registers by name, which the
flow keeps, and takes copied clock gates as powering up alike.

====================================================== =================== ==========
Job                                                    Result              Time
====================================================== =================== ==========
RTL against placed netlist, with the stages            proved              12 s
RTL against placed netlist, without the stages         undecided           738 s
RTL against clock tree netlist, with the stages        undecided           679 s
RTL against synthesized netlist, with the stages       proved              11 s
synthesized against clock tree netlist, paired         proved              2 s
====================================================== =================== ==========

Results
-------

Sources at synthesis input stamp ``87702f3301a1``, flow through routing:

.. code-block:: text

   PASS equivalence: build/dv/layout/flow-route.v against the RTL, rtl proved in 14 s, layout proved in 2 s

The self-test changes one gate on the path of csr_irq, once in the synthesized netlist (an
inverter made a buffer) and once in the routed netlist (an output buffer made an inverter):

.. code-block:: text

   PASS equivalence-selftest: synthesized netlist disproved; layout netlist not proved, output662 named (exit 2), 98 s

The fault in the routed netlist ends undecided rather than disproved, because the paired job does
not conclude beside registers without a partner (the copied clock gates). It still names the
changed buffer as the suspect, and the self-test requires that.

A netlist older than its sources fails as it should. After two RTL files changed, the earlier
synthesized netlist was disproved at csr_rdata[0] in 220 s, and the check names the files that
changed since synthesis.

Not checked
-----------

The proofs hold with scan_en and scan_mode at 0, so the shift path is left to the scan shift
simulation. Glitches on clocks and resets are not looked for. The reference lets an unknown value
of the RTL take any value (a read past the end of the read queue), and copied clock gates are
assumed to power up alike, which holds after the first clock edge. The register files are
compared at their pins only.
