Flat timing of the signed-off build
===================================

Flat timing (``make flat-timing``) on sign-off's netlists and parasitics of the clean build of
run 029 (slice at 8175704, and its top built in the same clone): one session for each mode and
corner, the top with all eight slice copies, each slice's parasitics read with ``read_spef -path``.

.. list-table::
   :header-rows: 1

   * - mode
     - setup WNS at SS
     - hold WNS at FF
     - port paths, setup at SS / hold at FF
   * - func
     - +29.3 ps
     - +7.3 ps
     - +39.8 / +15.4 ps
   * - func_off
     - +43.3 ps
     - +7.3 ps
     - +68.7 / +6.7 ps
   * - shift
     - +8,963 ps
     - +7.3 ps
     - +4,545 / +15.6 ps
   * - mbist
     - +29.3 ps
     - +7.3 ps
     - +39.8 / +15.4 ps

TNS 0 in every session, hold at SS +26.4 ps. No driver with loads lacks parasitics (149 drivers
without loads have none). Clock insertion, flat, at SS, midway between early and late arrival:
470.0 ps to the latest clk register (u_slice4, at most 650) and 449.7 ps to the latest axi_clk
register (at most 760); at FF 314.9 and 294.9 ps.
