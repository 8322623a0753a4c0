Hold at the fast corner by class
================================

Sign-off of commit ``14a697c`` passed functional and shift-mode hold at FF by 8.7 ps, at the SI
pin of ``u_framer.skid_data[1][155]``. The register files have a typical Liberty view only, so the
question was whether any class of hold path that ends on a register-file pin is left with less
margin than the 10 ps that the flow's hold repair adds to every endpoint (``hold_margin`` in the
flow's settings, used by the clock-tree and routing stages).

The routed layout of the flow at commit ``12c74c3`` (the same layout scripts and RTL as
``14a697c``; the router's extraction read setup +14.6 ps and hold +7.3 ps) was timed at FF with
``scripts/hold_paths.tcl``, once with the functional constraints and once with the shift
constraints, with 5% cell and wire derating and 10% on the register files as sign-off takes
them. The script lists each endpoint's worst hold path, 400 per path group, and once more for the
2,772 input pins of the register files alone (``CHECK_TO=macros``). Paths were then sorted by
class from their endpoint pin and, in shift mode, from the functional clock of their two flops.

The 20 worst paths
------------------

=================================== ============ ============== ===============
Class                               Mode         Among worst 20 Worst slack
=================================== ============ ============== ===============
scan SI between neighbours          func         20             9.1 ps
functional flop to flop (D pin)     func         0              13.9 ps
register-file inputs                func         0              25.5 ps
scan SI between neighbours          shift        20             10.0 ps
register-file inputs                shift        0              30.8 ps
crossings under scan_clk            shift        0              none below 21.9 ps
=================================== ============ ============== ===============

In functional mode the scan enable is left free in the flow, as it is in sign-off's functional
check, so the short SI paths between neighbouring flops of a chain are timed there too and make
all 20 of the worst. The worst functional D path is ``u_harvester.old_word[9]`` from
``u_read_engine.swap_data[9]`` at 13.9 ps. In shift mode every chain stays inside one
functional domain, and no path between flops of two functional domains is among the 400 worst,
the last of which has 21.9 ps.

.. code-block:: text

   PATH  9.1 u_framer.skid_data[1][155]$_DFFE_PP_/SI from u_framer.strm_data[154]  net_clk
   PATH 13.9 u_harvester.old_word[9]$_DFF_P_/D from u_read_engine.swap_data[9]  core_clk
   PATH 25.5 u_slot_tracker.u_record.g_128x64.u_macro/wdata_in[8] from u_slot_tracker.issue_generation[8]  core_clk
   PATH 28.7 u_staging.g_slice[7].g_bank[1].u_macro.g_128x64.u_macro/raddr_in[3] from u_framer.issue_beat[3]  net_clk
   PATH 30.8 u_staging.g_slice[5].g_bank[1].u_macro.g_128x64.u_macro/wen_in from u_read_engine.stage_write_valid[5]  scan_clk

Decision
--------

The register-file inputs have at least 25.5 ps of hold slack at FF in functional mode and 30.8 ps
in shift mode, after the macros' own 50 ps input hold. That is 15 ps above the repair's flop
margin of 10 ps, because the two scheduled groups clock the macros 70 ps early. No class that
ends on a register-file pin has less margin than the flops, so the flow's margins are unchanged
and no setup was given away. The thin margin stays on the scan SI paths between neighbouring
flops, whose hold check and clock-to-output both come from the kit's FF view.

The figures are from the flow's own extraction, not from sign-off's, and rest on the register
files' typical view at every corner, so the register-file rows are estimates.
