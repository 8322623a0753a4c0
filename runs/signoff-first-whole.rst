First whole sign-off run
========================

The layout of commit ``37bb9cf`` was rebuilt from a clean clone with ``make`` and judged with
``signoff run signoff/mps.toml --record``. The run took about 14 minutes after a 7 minute build.
The verdict was SIGNOFF FAIL: 22 checks passed, and gatesim, structure, crossings, ir, slack and
electrical failed.

.. code-block:: text

   FAIL  slack        30 of 36 items passed
         fail hold/shift/SS: -0.17782 ns, u_dlog_fifo.write_gray[2] to u_dlog_fifo.u_write_pointer_sync.stage[0][2]; 47 of 31570 endpoints miss
         fail output_hold/shift/FF: -0.071963 ns, u_csr.csr_rresp[1] to csr_rresp[1]; 45 of 752 endpoints miss
   FAIL  electrical   9 of 13 items passed
         fail slew/func/SS: 220 pins over; worst u_slot_tracker.g_slot[0].u_page_gate.u_cell_copy_2/SE 0.4917 ns (at most 0.32)
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 7.4667 % (at most 3), 47 mV at u_staging.g_slice[5].g_bank[0]
         fail drop/VSS: 17.943 % (at most 3), 113 mV at u_staging.g_slice[7].g_bank[1]
   FAIL  gatesim      22 of 24 items passed
         fail synth/test=reset_net: fails from seed3: requeued copy of page 0000001239722b87 without an earlier copy
   figures: setup_slack_ns=0.028168 hold_slack_ns=-0.17782 power_mw=167.79 synth_cells=48415 core_area_um2=20743

Functional timing passed at SS, TT and FF (setup +28.2 ps and hold +27.4 ps at SS, hold +4.2 ps at
FF). Routing, DRC, LVS, equivalence, the RTL comparison, power, coverage and mutants (28 of 30 and
17 of 20) passed.

Diagnosis and fixes:

============================== ================================================ =====================================
Failure                        Cause                                            Fix, and its state
============================== ================================================ =====================================
structure, unread inputs       csr address bits 1:0 are ignored by design       listed under allow; passed on rerun
crossings, 4013 unlisted       no crossing entries; cfg_clk not related         entries and related_clocks; rerun
                                                                                failed only on a shift-mode entry
                                                                                that matched nothing, now removed
gatesim, reset_net seed 3      the bench refused a requeued copy whose first    model looks for the discarded read;
                               copy a net reset had discarded                   24 of 24 on rerun
electrical, SE slew            scan_en reached 2,159 cloned gates unbuffered    tree repaired in the clock stage
                                                                                (131 ps by the flow); not re-signed
slack, shift hold              hold repaired in functional mode only            open
ir                             grid not sized to the macro currents             open
============================== ================================================ =====================================

Not run again after the fixes: the whole sign-off. The figures in runs/signoff.csv are those of
this run.
