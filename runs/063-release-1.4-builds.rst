Release 1.4: both grades laid out again with the event-order mend
=================================================================

Release 1.3 (A1's top with A0's slice) and the 1.4 GHz grade of release 1.2 carry three functional
defects of release 1.0's RTL and one constraint defect of the slice, which simulation and a
reading of the slice's constraints found after release:

- BIST started while slices hold queued hand-offs or a return sends work items with the zeros or
  the earlier descriptor that u_desc holds after the SRAM has gone to BIST.
- A doorbell taken a few cycles after the BIST_CTRL write reaches its fetch decision after the
  one-cycle clear of the prefetch unit's outstanding records, and its slot stays in state 1.
- A return held on the return bus behind another slice's returns is overtaken by a context read of
  its ring, since only doorbells and completions were counted ahead of an access.
- The slice's func and views SDC fix the BIST select flops' only output, QN, at 0, which is select
  1, and mbist at 1: func and the timing views describe the BIST configuration.

The bench's new run ``+test=event_order`` drives each case from the interface's rules (bist_traffic,
bist_doorbell, access_return) and fails on both grades' RTL as released, with 14 and 16 errors in
bist_traffic, 4 in bist_doorbell (doorbells at E+3 to E+6) and 3 in access_return (the return after
the tenth of slice 6's). ``eco/event_order/rtl.patch`` holds each slice's units in reset while BIST
select is 1, with ready high so that the spine drains into them, and counts the returns on their way
to each slice for the context access. The run passes on both grades with the patch, and the eleven
earlier runs and the bench's four planted faults are unchanged. ``scripts/check_case_analysis.py``
fails on the released SDC (9 lines, each select flop in each mode) and passes on the mended ones.

The change reaches the slice and the top, so each level of both grades is laid out again on all
layers. The 1.2 GHz grade's new base, revision B0, is A1's RTL with the mend and ID 0x52434DB0, on
A0's floorplan with spare groups; the three flops of A1's asynchronous core reset are synthesized
and left out of the chains (``SCAN_UNSCANNED``).

Flow results
------------

Each level was built from the committed files with the flow's own figures at SS (setup) and FF
(hold) on the final database:

.. csv-table::
   :header: level, cells after synthesis, setup (ps), hold (ps), placed cells, SLVT share

   rcm_slice_b0, "31,687", +38.6, +9.3, "37,315", 2.7%
   rcm_top_b0 (first build), "30,557", +23.6, +9.1, "50,056", 10.2%
   rcm_top_b0, "30,557", +15.4, +4.0, "55,566", 9.2%
   rcm_slice_1400, "32,728", +13.8, +9.3, "38,386", 3.6%
   rcm_top_1400 (mapped without clocks), "30,635", -83.5, +2.4, "56,924", 22.0%
   rcm_top_1400, "30,843", +16.9, +2.5, "49,308", 19.8%

B0's slice has 18 spare groups and its top 49; each level's flow takes about five (slice) and ten
(top) minutes on four to six threads.

The 1.4 GHz top first came out 83.5 ps short, after the grade's threshold-swap stage, on the path
from slice 5's fetch_valid through its clamp and the two fetch merge stages of the spine to the
east stop's clock gate enable (12 cells after the clamp). Its synthesis log held three warnings
(SDC-002): the grade's top SDC sources its clocks, variation and port budgets from release 1.1's
patched copy under ``build/eco``, which the synthesis script did not let it read, so that top had
been mapped with no clock at all (``worst slack none``) in every release of the grade. The layout
flow's repair keeps the synthesized logic (it may not rebuild the clamps), so the depth stayed.
With ``build/eco`` readable the same path is 6 cells deep, and the top ends at +16.9 ps, where
release 1.2's had +2.1 ps at sign-off. No other level's synthesis had that warning.

B0's top passed sign-off's slack check on its first build everywhere but one path:
scan_in[35] to the SI pin of an axi_clk register that begins one of the top's own chains, 0.07 ps
short in func and mbist and 1.7 ps in func_off at SS. Sign-off times the top's scan inputs at speed
where scan_en is 0, while the flow gave every SI pin the shift period; B0's flow constraints now
time scan_in[32] to scan_in[37] at speed with 15 ps more input delay, as A0's did for the slices'
scan inputs. The rebuilt top is the one in the table's third row.

Not run here: A0, A1 and release 1.1's ECO top, which release 1.4 no longer builds.
