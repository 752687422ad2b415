Hand-off constraints that read without sign-off's procedures
=============================================================

The mode files source sign-off's SDC procedures from the machine's install path, so an integrator
without that command can't read them. They stay as they are for the flow and sign-off, and a
second set is written for hand-off: one plain SDC for each level and mode (slice func, shift, mbist;
top func, func_off, shift, mbist), resolved on the final layout.

``make handoff-sdc`` loads each level's final layout in the router with the SS, TT and FF Liberty
and sign-off's SPEF of each corner, sets the tree as built, sources the mode file and writes the
result with write_sdc. scripts/handoff_sdc.py then takes out the router's library list, drops the
slow library's name from set_driving_cell (each corner's session must find its own BUFx4), drops the
copies of the SRAM derates that the three corners' libraries gave, and puts the comment that
stands above each exception or generated clock in the mode files next to the resolved command.
It refuses an exception without such a comment and any line that still sources a file. Each
written SDC is then read alone in plain OpenSTA (sta 3.1.0) at SS, and the rule fails on any
warning or error while it reads. All seven read clean. A top excerpt:

.. code-block:: text

   # Slices off: the sequencer holds iso_n low, so every clamp passes 0 from the unpowered slices. The
   # register's only output is inverted, so 1 here is iso_n 0.
   set_case_analysis 1 [get_pins {u_power_seq.iso_n$_DFF_P_/QN}]
   # Budgets against clk count from its arrival at the register nearest its mean
   # arrival at SS, TT and FF on this layout, u_stop1.u_work0_merge.g_register.u_stage.spare_data[20]$_DFF_P_/CLK
   set_input_delay 333.200000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_stop1...

The read check was seen to fail on two bad copies of the slice's func SDC: one that still calls
at_mean_arrival (sta stops with 'invalid command name', exit 1) and one with a case analysis on a
port that does not exist (Warning 366).

Timing on the hand-off views
----------------------------

``make check-handoff-sta`` runs one fresh sta session for each level, mode and corner on the final
netlist, the corner's Liberty (with the slice's views at the top), sign-off's SPEF of that corner
and the hand-off SDC, with nothing else read. As at sign-off, the clocks are propagated (the SDC
says so), the analysis is on-chip variation, and recovery, removal and clock gating checks count
towards setup and hold. The SPEF is read after the SDC, so that set_load reaches the reduced nets.
scripts/compare_handoff_sta.py holds each worst slack to sign-off's figure of the same build and
fails beyond 2 ps. It was seen to fail on its test cases (a hold 3 ps off, a missing figure, an
unparsed result and a missing report).

The first try read the kit's sequential libraries as shipped. The slice's shift mode at FF then
gave hold +9.6 ps against sign-off's +8.1, because the clock gates' CLK to GCLK arc carries a
condition on ENA and SE, and OpenSTA stops the clock at a gate whose enable is held at 1. The ring
cache's registers behind their gates were untimed in shift. The sessions now read copies of the
SEQ libraries without that condition, which make writes into the build folder, and shift at FF
equals sign-off's to the femtosecond. An integrator who times these SDCs in OpenSTA with the kit's
files as shipped will leave those registers untimed.

On the signed-off build of 8175704 (its out/ views, final layouts, sign-off's SPEF and reports,
copied into a build folder of its own), all 21 sessions were within 1 ps. On three threads the
SDCs took 2 minutes and the sessions 8:

.. code-block:: text

   make -j3 HANDOFF_BUILD=<copy of the build of 8175704> handoff-sdc check-handoff-sta
   PASS 21 sessions within 2 ps of sign-off

=========  ========  ======  =========  =========  ======  ======  =========  ======
level      mode      corner      setup   sign-off    diff    hold   sign-off    diff
=========  ========  ======  =========  =========  ======  ======  =========  ======
rcm_slice  func      SS           29.6       29.6    0.00    27.9       27.9    0.00
rcm_slice  func      TT          119.3      119.0   +0.31    18.3       18.3    0.00
rcm_slice  func      FF          159.4      159.3   +0.10     8.1        8.1    0.00
rcm_slice  shift     SS         3703.4     3702.6   +0.80    27.9       27.9    0.00
rcm_slice  shift     TT         3786.1     3785.8   +0.31    18.3       18.3    0.00
rcm_slice  shift     FF         3826.2     3826.1   +0.10     8.1        8.1    0.00
rcm_slice  mbist     SS           29.6       29.6    0.00    27.9       27.9    0.00
rcm_slice  mbist     TT          119.3      119.0   +0.31    18.3       18.3    0.00
rcm_slice  mbist     FF          159.4      159.3   +0.10     8.1        8.1    0.00
rcm_top    func      SS           43.3       43.3    0.00    26.4       26.4    0.00
rcm_top    func      TT          154.2      154.5   -0.26    17.0       17.0    0.00
rcm_top    func      FF          193.4      192.5   +0.93     6.2        6.9   -0.75
rcm_top    func_off  SS           43.3       43.3    0.00    26.4       26.4    0.00
rcm_top    func_off  TT          165.9      166.1   -0.20    17.0       17.0    0.00
rcm_top    func_off  FF          220.0      220.2   -0.15     7.0        7.0   -0.08
rcm_top    shift     SS         4544.7     4544.7    0.00    26.4       26.4    0.00
rcm_top    shift     TT         4671.3     4671.3    0.00    17.0       17.0    0.00
rcm_top    shift     FF         4740.1     4740.1    0.00     6.4        6.9   -0.59
rcm_top    mbist     SS           43.3       43.3    0.00    26.4       26.4    0.00
rcm_top    mbist     TT          154.2      154.5   -0.26    17.0       17.0    0.00
rcm_top    mbist     FF          193.4      192.5   +0.93     6.2        6.9   -0.75
=========  ========  ======  =========  =========  ======  ======  =========  ======

Slacks in ps. Every difference lies on a port path. Sign-off reads one corner a session, so its
procedure picks the register nearest the mean at that corner, a different one at each (the top's
func mode: u_stop1.u_work1_merge...out_data[110] at SS, u_stop1.g_slice[1].u_completions0...entry[28]
at TT, u_stop1.g_slice[1].u_returns...entry[121] at FF). One hand-off file serves every corner, so
it names the register nearest the mean at all three at once (u_stop2.g_slice[0].u_completions0
.g_entry[1].entry[8] in that mode). The slice's worst setup at TT and FF is the input work0_ready
into u_handoff.u_work0.out_data[65], and the top's worst hold at FF is e_cpl1_data[8] into
u_dma_if.u_cpl1_port.taken_data[8]; both move by the arrival difference between the two
registers. Paths through the SRAMs are estimates, since their views are typical only.

Flat timing against the top's own reference
-------------------------------------------

Flat timing (``make flat-timing``, on the same copy, SIGNOFF_OUT and FLAT_OUT pointed into it)
now reads the top's hand-off SDC of each mode instead of sourcing the mode file in the flat
session. Its port budgets therefore count from the register that the top's own layout resolves,
not from a mean that takes in the eight slices' flops. Paths between registers and the insertion
are as in run 030 (setup +29.3 ps at SS, hold +7.3 ps at FF, insertion 470.0 and 449.7 ps, timing
and insertion PASS). Port paths, flat against the top's sign-off (worst path that starts at a data
input or ends at an output, from its per-endpoint slacks):

========  ======================  ======================  ======================
mode      setup at SS             hold at FF              run 030, setup / hold
========  ======================  ======================  ======================
func      +44.0 / +58.8           +6.2 / +6.9             +39.8 / +15.4
func_off  +68.7 / +68.7           +7.0 / +7.0             +68.7 / +6.7
shift     +4544.7 / +4544.7       +6.3 / +6.9             +4545 / +15.6
mbist     +44.0 / +58.8           +6.2 / +6.9             +39.8 / +15.4
========  ======================  ======================  ======================

Hold now agrees with the top's hand-off session on the same path (e_cpl1_data[8] into
u_dma_if.u_cpl1_port.taken_data[8], +6.16 against +6.17 ps at FF in func) and with sign-off within
0.7 ps at FF, the rest being the choice of register above. Setup at SS agrees in func_off and
shift. In func and mbist the worst flat setup at SS is scan_out[11] from u_slice2 (+44.0 ps),
which the top's sign-off puts at +89.3 ps. Both arrive at 760 ps. The difference is the required
time. Reading the same hand-off SDC on the top alone, plain OpenSTA takes the reference register's
late clock arrival for the output's capture edge (1291.7 ps, slack +90.2), while the router's
timer takes its early arrival (1229.3 ps) and adds 15.4 ps of reconvergence credit (slack +43.0).
Sign-off times as OpenSTA does, so the flat port setup figures stay about 46 ps tighter on
outputs. Every port path is met in both.

Not checked: the current tree's layouts, which were not built here; the hand-off SDC in any timer
but OpenSTA and the router's; and whether the integrator's libraries use ps and fF, which these
SDCs assume.
