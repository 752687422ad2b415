Flat timing with the port paths apart
=====================================

Flat timing (flow/scripts/flat_timing.tcl) on sign-off's netlists and parasitics of the fresh CI
build (commit 48a9681), one session for each mode and corner, first read as before:

* hold at FF: -3.9 ps in func and mbist, -3.8 ps in shift; setup at SS in mbist and func: -11.1 ps;
* 149 drivers without parasitics.

Every failing path began at a data input or ended at an output of the top: e_work1_data[174] and
w_fetch_data[0] (hold), w_ret_data into the return port's registers (setup). The top's mode files
set each port budget from the mean clock arrival at the registers (sign-off's SDC procedure at_mean_arrival). In the
flat session that mean takes in the 80,160 flops of the eight slices beside the top's 10,679, and
so lies later than in the top's own sign-off run, which judges these paths against the top's
registers and found them met in run 025. The flat session therefore now reports the port paths
apart (port_setup_wns_ps, port_hold_wns_ps, and the three worst of each kind), and judges the
paths between registers and macros across both levels, with the port paths set false.

The 149 unannotated drivers were all without loads: 77 unused bits of the top's input ports
(e_cpl0_data and e_cpl1_data 31 each, w_db_data 6, w_ret_data 5, n_axi_araddr and n_axi_awaddr 2
each) and, in each slice copy, the unconnected CON outputs of nine full adders. A driver without
parasitics now fails the check only where it has loads; the script stops if the clock port shows
no loads, so that a broken load count cannot pass.

Result, paths between registers and macros (setup at SS, hold at FF):

.. list-table::
   :header-rows: 1

   * - mode
     - setup WNS
     - hold WNS
     - port paths, setup / hold
   * - func
     - +35.0 ps
     - +8.2 ps
     - -11.1 / -3.9 ps
   * - func_off
     - +72.8 ps
     - +8.2 ps
     - +31.0 / +15.3 ps
   * - shift
     - +8,980 ps
     - +8.2 ps
     - +4,510 / -3.8 ps
   * - mbist
     - +35.0 ps
     - +8.2 ps
     - -11.1 / -3.9 ps

TNS 0 in every session; clock insertion, flat at SS: 469.8 ps to clk registers (at most 650) and
436.0 ps to axi_clk registers (at most 760). The port figures above are not sign-off's: the
whole sign-off run of the top judges the ports.
