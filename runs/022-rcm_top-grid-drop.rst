Top grid and static drop
========================

Sign-off's drop check on the top of run 019 (sign-off's own power of the workload, the bumps of
flow/rcm_top/bumps.csv as the only sources) read 2.33% on VDD, over the top's share of 2.0%. The
worst cells stood at the west end of the spine, about 60 um from the nearest VDD bump, where the
host interface's registers crowd the rows. The spine's rails then reached M7 through 0.09 um M3
straps and two pairs of M4 straps, with a VDD and VSS pair of M7 straps every 21.6 um; sign-off
prices M8 and M9 at 0.4 ohm a square, so the bumps' own straps count too.

Each variant below was built to GDS as a trial and measured with sign-off's own drop script and
the instance powers of that sign-off run, on the bumps of the committed assignment (three points
on each of the net's M9 straps under a 16 um pad).

.. list-table::
   :header-rows: 1

   * - grid
     - VDD (%)
     - VDD_RING (%)
     - VSS (%)
   * - run 019: two M4 pairs, M7 every 21.6 um, 1.6 um M8 and M9, M7 over the slices every 10.8 um
     - 2.33 (sign-off)
     -
     -
   * - four M4 pairs, M7 in the spine every 10.8 um
     - 1.07
     - 2.11
     -
   * - the same, with five points a strap under each pad
     -
     - 2.00
     -
   * - also 2 um M8 and M9 straps (the widest that the rules allow at 1 um spacing) and M7 over
       the slices every 5.4 um
     - 1.15
     - 1.62
     - 1.59

The last grid was kept (commit 1b33ff6), with three points a strap. The trial routed with no
violation and left 4 gcell edges one track over the reserved capacity. The figures are
estimates until sign-off's own ir runs on the rebuilt layout: the powers are those of the
earlier layout, whose repair buffers differ. The slices' share of the drop is their own run's
and is not in these figures.

Rebuilt top (run 023)
---------------------

The top was then rebuilt from synthesis on the frozen RTL, whose ports now all start or end at a
register, with this grid, the core a row height inside the die and the M9 straps as the supply
pins (commit 1b33ff6). Sign-off's slack, electrical and clocks checks
(``--only slack,electrical,clocks``) passed in every mode and corner.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - placed WNS / TNS / hold at SS, ideal clocks (ps)
     - +14.7 / 0 / +6.7
   * - global route over the reserved capacity
     - 1 gcell edge, by one track, with free tracks
   * - router violations
     - 0
   * - final cells (SLVT share)
     - 45,721 (11.6%)
   * - sign-off setup / hold slack, worst mode and corner (ps)
     - +12.1 / +7.3
   * - mean clock latency at SS, clk / axi_clk (ps)
     - 424 / 427
   * - clock skew / port-register skew / clock slew at TT
     - 35 ps / 15 ps / 33 ps
   * - floorplan check on the placed and final DEF
     - pass

Sign-off's drop check on the rebuilt top (``--only ir``, with its own workload power on the new
netlist) passed: VDD 1.57% at a clock buffer at the spine's west end, VDD_RING 1.60% at slice 4,
and VSS 1.74% at a port buffer at the west edge, against 2.0% each (run 024). The worst points
are still at the west end of the spine, where no VDD bump falls within 50 um.
