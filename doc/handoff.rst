Hand-off views
==============

Muntinlupa-RCM is handed over as two hard macros, rcm_slice and rcm_top with eight slices inside,
together with the power intent, the bumps and the pin orders that the chip needs around them.
``make handoff`` collects every view from the final layouts and from sign-off into
``build/handoff``, one folder a kind of view, and writes a checksum of each file to
``MANIFEST.txt`` there. A view that is missing stops the target with its name, so a partial
hand-off is never written as a whole one. The table gives release 1.0's views, section Release 1.1
gives what its ECO changes, section Release 1.2 gives the views of the 1.4 GHz grade, section
Release 1.3 those of revisions A0 and A1, and section Release 1.4 those of the current release.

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
     - sign-off's drc and lvs of each level in the release run (run 041); on the previous design,
       drc on other windows too (run 037)
     - the SRAMs, which stay empty cells in both files because the kit has abstracts of them only,
       and every window outside drc's samples
   * - LEF
     - ``lef/rcm_slice.lef``, ``lef/rcm_top.lef``
     - the abstract that the router writes from each level's final layout (``make views-LEVEL``)
     - the slice's by the top's flow and by sign-off's macros check of the top (run 041)
     - the top's LEF
   * - Liberty
     - ``lib/LEVEL_slow.lib``, ``_typical``, ``_fast``
     - one timing model a corner, each written in a session of its own from an SDC without a
       driving cell (``make views-LEVEL``)
     - the slice's by the top's flow, by sign-off's timing of the top (run 041) and by
       check-handoff-sta
     - the top's three views
   * - netlist
     - ``netlist/rcm_slice.v``, ``netlist/rcm_top.v``
     - the flow's final routed netlists, with the scan chains stitched
     - the own simulations, the equivalence proofs, check-upf and check-handoff-sta (all in the
       release run, run 041). Sign-off reads its own export of the final layout instead.
     - none
   * - SPEF
     - ``spef/LEVEL_SS.spef``, ``_TT``, ``_FF``
     - sign-off's extraction of the final layout (``build/signoff/LEVEL/parasitics``). The target
       fails when these files are missing or older than the level's final DEF.
     - sign-off's checks in the run that extracted them (run 041), flat timing (run 041,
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
     - check-upf, against the final top netlist and DEF, and ``read_upf`` of the router and of
       OpenROAD on a trial layout (see below)
     - the power states, which check-upf parses only. Neither tool looks up the names.
   * - bump assignment
     - ``bumps/rcm_top_bumps.csv``
     - ``scripts/gen_bumps.py`` on the top's final DEF, with the spine height of the top's flow
       settings. It must equal the committed ``flow/rcm_top/bumps.csv``.
     - sign-off's ir of the top (run 041), through the feed points that
       ``scripts/power_sources.py`` derives from it, and CI, which holds it to the routed top
       (run 042)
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
     - only the check of their last result lines in ``make handoff`` (the release build's run is
       in run 041)
     - both logs

``MANIFEST.txt`` lists every file with its size in bytes, its SHA-256 and where it was copied
from. ``make handoff`` removes files of an earlier hand-off that are no longer among these views.

Release 1.1
-----------

Release 1.1 is the slice of release 1.0 with the reset isolation ECO on the top (Plan, section
Release 1.1). It changes what the integration sees in three ways. The clamp enable is (iso_n AND
rst_n) OR scan_mode, with rst_n the port itself, so the clamps close as soon as rst_n falls. clk may
stop while rst_n is low, but at least eight rising clk edges must occur with rst_n low before it
rises. The regulator keeps VDD_RING up for one clk period (833 ps) after n_pwr_req falls, in place
of release 1.0's wait until the 4th clk edge. The slice's views are those of release 1.0. The top's
views come from the ECO database in ``build/rcm_top_eco/out``, with the ECO's patched UPF and
constraints, and ``make handoff`` collects them as for release 1.0.

.. list-table::
   :header-rows: 1

   * - view
     - rcm_top in release 1.1
     - last read by
   * - GDS
     - ``rcm_top.gds`` of the ECO database, with the slices merged
     - the ECO's sign-off run, run 047
   * - LEF
     - ``rcm_top.lef`` of the ECO database
     - none
   * - Liberty
     - ``rcm_top_slow.lib``, ``_typical`` and ``_fast`` of the ECO database
     - none
   * - netlist
     - ``rcm_top.v`` of the ECO database: the routed 1.0 netlist with the ECO's new cells and
       nets
     - the own simulations, the equivalence proof against the patched RTL, check-upf and
       check-handoff-sta, run 047
   * - SPEF
     - parasitics of the ECO layout at SS, TT and FF
     - the ECO's sign-off run and check-handoff-sta, run 047
   * - SDC
     - ``make handoff-sdc-eco`` on the ECO layout, from the patched constraints in
       ``build/eco/reset_isolation/constraints``, written to ``build/handoff_eco/sdc``
     - check-handoff-sta and flat timing, run 047
   * - UPF
     - the patched copy ``build/eco/reset_isolation/upf/rcm_top.upf``, whose clamp enable takes
       rst_n
     - check-upf on the ECO's netlist and DEF, run 047
   * - bump assignment, pin orders
     - generated from the ECO's DEF as for release 1.0. The ECO keeps the pins and the outline, so
       both must equal the committed copies.
     - the comparisons in ``make handoff``, run 047
   * - slices-off simulation
     - the slices-off run on the ECO's netlist
     - the check of its last lines in ``make handoff``, run 047

``make handoff`` after ``make signoff`` collects these in ``build/handoff``. Release 1.0's views
are rebuilt by the same ``make signoff`` (the ECO starts from them) but are no longer collected.

Release 1.2: the 1.4 GHz grade
------------------------------

The 1.4 GHz grade is release 1.1's design built again at 714 ps in the same footprint (Plan,
section Release 1.2). ``make handoff`` writes its views to ``build/handoff_1400`` beside the 1.2 GHz
grade's in ``build/handoff``, with the same kinds of file in the same folders and a
``MANIFEST.txt`` of its own, and a missing view stops it in the same way. Both levels come from the
grade's own builds, ``build/rcm_slice_1400/out`` and ``build/rcm_top_1400/out``, and its parasitics
from the grade's own sign-off runs. The cells keep the names rcm_slice and rcm_top, so a chip picks
a grade by the folder that it reads.

.. list-table::
   :header-rows: 1

   * - view
     - both levels in the 1.4 GHz grade
     - read by
   * - GDS
     - ``rcm_slice.gds`` and ``rcm_top.gds`` from the grade's final layouts, with the grade's slice
       merged into the top. The target fails if the top's GDS has no rcm_slice layout.
     - sign-off's drc and lvs of the grade's levels
   * - LEF
     - the abstracts of the grade's final layouts (``make views-rcm_slice_1400`` and
       ``make views-rcm_top_1400``). The grade keeps the outlines and pins, so each has the size and
       pins of the 1.2 GHz grade's.
     - the slice's by the grade's top flow and by sign-off's macros check of the grade's top
   * - Liberty
     - ``LEVEL_slow.lib``, ``_typical`` and ``_fast`` of the grade's layouts at 714 ps, the slice's
       written with ``constraints/1400/rcm_slice_views.sdc`` and the top's with
       ``constraints/1400/rcm_top_func.sdc``
     - the slice's by the grade's top flow, by sign-off's timing of the grade's top and by the
       hand-off timing check
   * - netlist
     - the grade's final routed netlists, with the scan chains stitched
     - the own simulations, the equivalence proofs against release 1.1's RTL, check-upf and the
       hand-off timing check, all in ``make signoff-1400``
   * - SPEF
     - sign-off's extraction of the grade's final layouts at SS, TT and FF. The target fails when
       these files are missing or older than the grade's final DEF.
     - the grade's sign-off, its flat timing at SS and FF and the hand-off timing check
   * - SDC
     - each level's modes resolved on the grade's final layout and written as plain SDC: func,
       func_off and mbist from ``constraints/1400`` (clk 714 ps, n_axi_clk 1.428 ns), and shift
       from ``constraints/rcm_slice_shift.sdc`` and release 1.1's patched ``rcm_top_shift.sdc``
       (10 ns)
     - the hand-off timing check, which times each level, mode and corner with them and compares
       the figures with the grade's sign-off, and the grade's flat timing
   * - UPF
     - the patched copy ``build/eco/reset_isolation/upf/rcm_top.upf``, as in release 1.1. Its clamp
       enable takes rst_n, which the grade's top has from synthesis.
     - check-upf on the grade's top netlist and DEF
   * - bump assignment, pin orders
     - generated from the grade's DEFs as for the 1.2 GHz grade. The grade keeps the pins and the
       outline, so both must equal the committed copies.
     - the comparisons in ``make handoff``
   * - slices-off simulation
     - the slices-off run on the grade's final netlists
     - the check of its last lines in ``make handoff``

The outside times that the grade's SDC holds are given for each grade in Integration notes, section
Clock.

Release 1.3: revision A of the 1.2 GHz grade
--------------------------------------------

Release 1.3 is revision A0's slice with revision A1's top (Plan, section Release 1.3). After
``make signoff``, ``make handoff-a0`` writes A0's views to ``build/handoff_a0`` and ``make
handoff-a1`` A1's to ``build/handoff_a1``, by the rules of release 1.1's hand-off, with the same
kinds of file in the same folders and a ``MANIFEST.txt`` of their own. The cells keep the names
rcm_slice and rcm_top.

.. list-table::
   :header-rows: 1

   * - view
     - revision A0 (slice and top)
     - revision A1 (top, with A0's slice)
   * - GDS, LEF, Liberty, netlist
     - from ``build/rcm_slice_a0/out`` and ``build/rcm_top_a0/out``, with A0's slice merged into
       the top's GDS; the netlists hold the spare cells and the revision ties
     - from ``build/rcm_top_a1/out`` after the metal-only ECO; A0's slice views
   * - SPEF
     - sign-off's extraction of A0's final layouts (``build/signoff/rcm_slice_a0``,
       ``build/signoff/rcm_top_a0``)
     - sign-off's extraction of A1's final layout (``build/signoff/rcm_top_a1``)
   * - SDC
     - release 1.1's modes resolved on A0's layouts (``make handoff-sdc-a0``)
     - A1's patched modes resolved on A1's layout (``make handoff-sdc-a1``), which set OpenSTA's
       preset and clear arcs so that rst_n is timed through the synchronizer's asynchronous pins;
       ``make check-handoff-arcs-a1`` holds them to that, with a bad case without the setting
   * - UPF
     - release 1.1's patched copy, whose clamp enable A0 keeps
     - A1's patched copy (``eco/async_reset/``), whose clamp enable is (iso_n AND NOT reset) OR
       scan_mode
   * - slices-off simulation
     - the run on A0's final netlists (``build/sims_a/a0``)
     - the run on A1's final netlist (``build/sims_a/a1``)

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
``iso_n`` OR ``scan_mode`` and active low. In release 1.1 ``pass`` is (``iso_n`` AND ``rst_n``) OR
``scan_mode``, and the ECO's patched copy of the UPF describes that enable. A tool that reads this
UPF must not insert cells of its own.

One UPF serves the RTL and both netlists. Synthesis keeps rcm_iso_clamp as a module, and the RTL
marks ``pass`` to be kept, so the synthesized netlist has the instances u_clamp0 to u_clamp7, each
with its net ``pass``. The router flattens the design when it links it, and the final netlist
keeps the names as hierarchical ones: the clamp gates are ``u_clamp0/_0007_`` and so on, and the
enable is the net ``u_clamp0/pass``. Separate clamp gates cost the top 3,961 cells at synthesis
(30,644 instead of 26,683), because a flat build had merged each clamp into the first gate that
read it.

The clamps must also keep their cells through layout. The router's timing repair rebuilds small
cones of logic, and on a trial layout of commit 79d636b it merged the clamps of about 136 of the
3,904 slice outputs into the gates behind them (AO32 and similar, under new names). With
``set_dont_touch [get_cells u_clamp*/*]`` after the floorplan, a second trial kept every clamp,
and the check below passed. Its setup slack at the slow corner was -3.2 ps at ``scan_out[13]``,
where five hold buffers stand between the slice pin and its clamp, against +47.2 ps without the
hold. Both trials used the slice views of the signed-off build. On the second, sign-off's design,
size, structure and equiv checks passed (30,636 synthesized cells by its count).

Checking the UPF against the netlist
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make check-upf`` runs ``scripts/check_upf.py`` on the final top netlist and DEF
(``build/rcm_top/out``) with the kit's and the slice's LEF. It checks that

- every domain element, isolation signal and clamp instance of the UPF is found in the netlist,
  and every supply port and net in the DEF, with each port on its net,
- every output of a slice reaches only AND gates of its own clamp, and the other input of each of
  these gates is that clamp's ``pass``, directly or through buffers and pairs of inverters,
- the clamp gates, the buffers in front of them and the cells of the enable stand in the top's
  rows and outside every slice, with their supply pins on VDD and VSS in the DEF's special nets,
- the logic that makes each isolation signal, traced back to ports and registers, reads no output
  of a slice, and its cells are held to the top's rows and to VDD as the clamp gates are,
- the slices' supply pins are on VDD_RING and VSS, and the power pin of every other cell is on VDD.

Buffers between a slice pin and its clamp are allowed when they stand in the top's rows on VDD and
feed only that clamp or more such buffers. The router adds them on long wires and for hold. Such
a buffer sees the floating output of an unpowered slice just as the clamp gate does, and it passes
the value to nothing else, so the isolation is the same. Any other reader of a slice output, a
port among them, fails the check.

The check reads the kind of a cell (AND, OR, buffer, inverter) from its name in the kit, and the
supply of a cell from the connections that the DEF's special nets state. The grid's metal is not
traced, ``add_power_state`` and ``upf_version`` are parsed only, and the current of the always-on
gates whose input floats while VDD_RING is off is not judged.

On the signed-off build of 8175704 the check fails with 32 items: no net ``u_clampN/pass`` and no
cell under u_clampN exists, and every slice output reaches merged gates of the top. On the second
trial layout it passes: each slice's 488 outputs reach exactly 488 clamp gates (1,814 buffers on
the way at the eight slices together), and the 6,056 clamp, buffer and enable cells stand on VDD
in the top's rows. ``make check-upf-cases`` runs it on ``tests/cases/upf_two_slices.*``, which
must pass, and on ``upf_bypass.v``, where one slice output is read around its clamp and must be
the only failure. ``tests/test_check_upf.py`` adds the other faults: an inverted or foreign
enable, a clamp of the wrong kind, a clamp inside a slice or on VDD_RING, a slice on VDD, and
names that the design lacks.

``make check-upf-eco`` runs the check on the ECO's netlist and DEF with the patched UPF. There every
``pass`` is made from rst_n, scan_mode and the iso_n register (9 to 13 cells a clamp), and the
5,882 clamp, buffer and enable cells stand on VDD in the top's rows. The tests also hold an enable
with rst_n in it, which must pass, and one that reads a slice output, which must fail.

Which tool reads which command
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow itself reads no UPF: the clamps come from the RTL and nothing is inserted. The UPF was
read with ``read_upf`` by the router and by OpenROAD, each on the synthesized top of 79d636b after
linking it, one command at a time to see what each takes.

.. list-table::
   :header-rows: 1

   * - command
     - the router
     - OpenROAD
     - check-upf
   * - ``upf_version``
     - read, without effect
     - unknown command
     - parsed only
   * - ``create_supply_port``, ``create_supply_net``, ``connect_supply_net``
     - read
     - unknown commands
     - each port is a supply pin of the DEF on its net, each net a special net
   * - ``create_supply_set``, ``associate_supply_set``
     - read
     - unknown commands
     - each domain's cells are on the nets of its primary set, the clamps on those of their
       isolation supply
   * - ``create_power_domain``
     - read
     - read
     - each element is an instance
   * - ``add_power_state``
     - read
     - unknown command
     - parsed only
   * - ``set_isolation``
     - read
     - read once ``-elements`` and ``-isolation_supply`` are taken out
     - signal, clamp cells, every slice output, placement and supply

Neither tool looks a name up in the design. Both read a copy with the element u_slice9 and the
isolation signal ``u_clamp9/nothing`` without a message, so only check-upf resolves the names.

Release 1.4
-----------

Release 1.4 is revision B0 of the 1.2 GHz grade and the 1.4 GHz grade, both laid out again with
``eco/event_order/``. ``make handoff-1.4``, after ``make signoff`` on the same build, writes B0's
views in ``build/handoff_b0`` (``make handoff-b0``) and the grade's in ``build/handoff_1400``
(``make handoff-1400``), each with ``MANIFEST.txt``, by the rules above. B0's come from its final
layouts, its sign-off runs' parasitics, its hand-off constraints (from the patched copy
``build/eco/revision_b``, with the preset and clear arcs on, as A1's) and B0's patched UPF, which
describes A1's clamp enable. The grade's constraints are its own (``constraints/1400``), with the
slice's BIST select case analysis now giving select 0 in func and in the timing views. The bumps and
pin orders are release 1.0's at both grades. After release 1.4's release run (run 066) each folder
held 31 files. ``make handoff-a0 handoff-a1`` at commit a300d44 and
``make handoff`` at commit b0feef1 write the views of releases 1.3 and 1.1.

Known gaps
----------

The mode files of both levels source sign-off's SDC procedures for the port budgets, which lie
outside the repository, so the flow and sign-off need the sign-off tool installed. The hand-off
constraints (``make handoff-sdc``) hold what those procedures resolved on the final layout, and read
in a plain STA session with no other file; their timing is held to sign-off's figures by ``make
check-handoff-sta``. ``make handoff`` needs the parasitics of a whole sign-off run of each level and
the slices-off netlist simulation, both of which ``make signoff`` runs on the same build, before it
can collect every view. The 1.4 GHz grade's views need the same of that grade, from
``make signoff-top-1400`` (which runs the slice's first) or ``make signoff`` on the same build.
