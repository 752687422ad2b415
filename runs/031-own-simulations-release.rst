Own simulations on the signed-off build
=======================================

The project's own simulations (``tools/run_sims.sh``, doc/verification_own.rst) on the final
netlists of the clean build of run 029 (slice at 8175704 and its top, same clone), three threads:

.. list-table::
   :header-rows: 1

   * - simulation
     - result
   * - slices-off, final top netlist with the slice netlist's outputs forced unknown
     - 25 of 25 checks; none of the 10,679 always-on flops unknown from the window's start
   * - four-state reset, final netlists
     - 7 of 7
   * - March C- BIST of the 24 SRAMs from its register, final netlists, clean and with a stuck bit
     - 3 of 3, the stuck bit reported
   * - scan shift through every chain, slice and top (with every slice chain)
     - 4 of 4 slice chains, 39 of 39 top checks
   * - the same three simulations on the RTL, and the bad cases
     - all pass; each bad case fails as expected (6 of 6)

The slices-off run took about 47 minutes on the final netlists. Its sequencer state was given as
the inverted outputs of u_power_seq.state[2:0] (NETLIST_STATE, as doc/verification_own.rst shows).
