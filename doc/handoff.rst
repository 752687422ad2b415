Hand-off views
==============

Muntinlupa-RCM is handed over as two hard macros, rcm_slice and rcm_top with eight slices inside,
together with the power intent, the bumps and the pin orders that the chip needs around them.
``make handoff`` collects every view from the final layouts and from sign-off into
``build/handoff``, one folder a kind of view, and writes a checksum of each file to
``MANIFEST.txt`` there. A view that is missing stops the target with its name, so a partial
hand-off is never written as a whole one.

.. list-table::
   :header-rows: 1

   * - view
     - files in build/handoff
     - where it comes from
     - last read by
     - not read by any tool
   * - GDS
     - ``gds/rcm_slice.gds``, ``gds/rcm_top.gds``
     - each level's final GDS as the flow streams it (``build/LEVEL/out``). The flow merges the
       slice's GDS into the top's, and the target fails if the top's GDS has no rcm_slice layout.
     - sign-off's drc and lvs of each level (runs 029 and 034), drc again on other windows in run
       037
     - the SRAMs, which stay empty cells in both files because the kit has abstracts of them only,
       and every window outside drc's samples
   * - LEF
     - ``lef/rcm_slice.lef``, ``lef/rcm_top.lef``
     - the abstract that the router writes from each level's final layout (``make views-LEVEL``)
     - the slice's by the top's flow and by sign-off's macros check of the top (run 034)
     - the top's LEF
   * - Liberty
     - ``lib/LEVEL_slow.lib``, ``_typical``, ``_fast``
     - one timing model a corner, each written in a session of its own from an SDC without a
       driving cell (``make views-LEVEL``)
     - the slice's by the top's flow, by sign-off's timing of the top (run 034) and by
       check-handoff-sta
     - the top's three views
   * - netlist
     - ``netlist/rcm_slice.v``, ``netlist/rcm_top.v``
     - the flow's final routed netlists, with the scan chains stitched
     - the own simulations (run 031), the equivalence proofs (runs 035 and 036), check-upf and
       check-handoff-sta. Sign-off reads its own export of the final layout instead.
     - none
   * - SPEF
     - ``spef/LEVEL_SS.spef``, ``_TT``, ``_FF``
     - sign-off's extraction of the final layout (``build/signoff/LEVEL/parasitics``). The target
       fails when these files are missing or older than the level's final DEF.
     - sign-off's checks in the run that extracted them (runs 029 and 034), flat timing (run 030,
       SS and FF) and check-handoff-sta (all three)
     - none. In the signed-off build the three files of a level are identical.
   * - SDC
     - ``sdc/LEVEL_MODE.sdc``
     - ``make handoff-sdc``: each level's modes (func, shift and mbist, and func_off at the top),
       resolved on the final layout and written as plain SDC that sources nothing
     - check-handoff-sta, which times each level, mode and corner with them and compares the
       figures with sign-off's, and flat timing (the top's)
     - none
   * - UPF
     - ``upf/rcm_top.upf``
     - written by hand, see below
     - check-upf, against the final top netlist and DEF, and OpenROAD's read_upf
     - the supply commands and options that OpenROAD does not know (see below)
   * - bump assignment
     - ``bumps/rcm_top_bumps.csv``
     - ``scripts/gen_bumps.py`` on the top's final DEF, with the spine height of the top's flow
       settings. It must equal the committed ``flow/rcm_top/bumps.csv``.
     - sign-off's ir of the top (run 034), through the feed points that
       ``scripts/power_sources.py`` derives from it, and CI, which holds it to the routed top
       (run 036)
     - none
   * - pin orders
     - ``pins/rcm_slice.txt``, ``pins/rcm_top.txt``
     - ``scripts/pin_order.py`` on each final DEF. They must equal the committed copies in
       ``doc/pins``.
     - only the comparison with ``doc/pins`` in ``make handoff``
     - both files, which are written for the chip's integration
   * - slices-off simulation
     - ``offsim/sim.log``, ``offsim/unknowns.log``
     - the slices-off run on the final netlists in ``make signoff``
       (``tools/run_sims.sh offsim netlist``). The target fails when the logs are missing, older
       than either final netlist, or end with a failure.
     - only the check of their last result lines in ``make handoff`` (the signed-off build's run
       is run 031)
     - both logs

``MANIFEST.txt`` lists every file with its size in bytes, its SHA-256 and where it was copied
from. ``make handoff`` removes files of an earlier hand-off that are no longer among these views.

Pin orders
----------

A pin order file lists every signal pin of one level, edge by edge (west, north, east, south). On
the north and south edges the pins run from west to east and on the west and east edges from south
to north. Each line gives the edge, the index along that edge, the pin, its layer and its centre
in um. Supply pins are left out, because the slice's are its M6 straps in its LEF and the top's are
the bumps. The committed copies are ``doc/pins/rcm_slice.txt``, taken from the routed slice, and
``doc/pins/rcm_top.txt``, taken from the placed top (the pins are fixed at the floorplan).

Power intent
------------

The UPF describes two power domains. PD_TOP holds the top's own logic on VDD, which is always on,
and PD_RING holds u_slice0 to u_slice7 on VDD_RING. VDD_RING has the supply states ON and OFF. It
is switched by the external regulator, so the block has no power switch. Both supplies have the
same voltage and need no level shifters, and no state is retained while the slices are off.

Each slice has one isolation strategy on its outputs with a clamp value of 0, placed in the parent.
The kit has no isolation cells, so the strategies point at the clamps that the RTL already has
(u_clamp0 to u_clamp7, AND gates of rcm_iso_clamp) through their enable net ``pass``, which is
``iso_n`` OR ``scan_mode`` and active low. A tool that reads this UPF must not insert cells of its
own.

The UPF was read into OpenROAD (``read_upf`` after reading the placed top's DEF). OpenROAD
accepted both domains and the eight strategies with their signal, sense, clamp value, location and
outputs. It does not know the supply commands (``upf_version``, ``create_supply_port``,
``create_supply_net``, ``connect_supply_net``, ``create_supply_set``, ``associate_supply_set``,
``add_power_state``) nor the options ``-elements`` and ``-isolation_supply`` of ``set_isolation``,
so these were only run as Tcl and are unchecked. OpenROAD also does not look the names up in the
design. The names follow the RTL's hierarchy. The synthesized top is flat, so in its netlist the
clamps are plain AND gates without the u_clampN names, and the UPF is meant for the RTL.

Known gaps
----------

The mode files of both levels source sign-off's SDC procedures for the port budgets, which lies outside
the repository, so an integrator reading them needs the sign-off tool installed. ``make handoff``
needs the parasitics of a whole sign-off run of each level (``make signoff``) and the slices-off
netlist simulation (``make sims``) before it can collect every view.
