First slice placement and the outline
=====================================

The first placement (run 003) took the 12-entry netlist into the plan's outline of
122.04 x 123.12 um. Cells and SRAMs filled 72% of the core, against the 63% that the
specification asks for after placement, and the slow corner read -234 ps with 607 ns of
negative slack in total.

Every one of the worst paths ended on a scan enable pin::

    Endpoint                                             Delay   Delay   Slack
    u_ring_cache.g_entry[7].static_q[118]$_DFF_P_/SE    721.55  955.68 -234.13
    u_event_update.context_static[118]$_DFFE_PP_/SE     721.55  955.68 -234.12

The flow's constraints leave scan_en free, so that hold is repaired on the shift paths,
and so they timed its tree to some 9,000 SE pins at 1.2 GHz behind a port budget of 60%.
scan_en never switches at speed: it holds still in the functional and BIST modes, where
sign-off sets it by case analysis, and switches only in shift at 100 MHz. bist_sel, which
selects the SRAMs' BIST port, is held the same way. The flow's constraints now give both
inputs the whole period (input delay 0), and the modes' files are unchanged. With that,
placement had no setup miss to repair.

The outline was then sized from the 14-entry netlist. Its cells, taps, buffers and SRAMs
take 10,782 um2 after placement (by their LEF sizes), so a core of 17,219 um2 gives 62.6%.
With a margin of 1.08 um for the pins and the grid that is a die of 133.38 x 133.38 um,
on the site and row grid. The die of the top grows with it, to about 584 x 337 um at the
plan's channels, still 1.73:1.

.. list-table::
   :header-rows: 1

   * - run
     - outline (um)
     - utilization
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
   * - 003 before
     - 122.04 x 123.12
     - 72%
     - -234
     - -606,979
     - +2
   * - 005 after
     - 133.38 x 133.38
     - 62.6%
     - +41.8
     - 0
     - +5.2

Run 005 is on commit 41fa590 with setup repair after detailed placement; the worst path
then runs into the fetch output register (``u_prefetch.u_fetch.out_data``). The SLVT share
is 3.4% of the cells. The floorplan check passes: four chains of 2,517 flops, every pin on
the north edge on M3 or M5, supply pins on M6, and the SRAMs' pins turned inward. These
figures rest on the SRAMs' typical-only views, derated by 10%, and on placement estimates
of the wires; the clock is still ideal.
