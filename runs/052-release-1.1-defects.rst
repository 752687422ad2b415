Two defects of release 1.1's make signoff: the slices-off run's time, and the ECO top's proof folder
====================================================================================================

Slices-off netlist run
----------------------

In a clean-clone ``make signoff`` of b0feef1 the step offsim-netlist reached the bench's first two
PASS lines after 51 minutes, printed the simulator's note that time 515829 had stood for 120 s, and
had simulated 698 ns after 8,344 s when it was stopped; run again on the same build it reached
those lines in 4 minutes and then crawled. Runs 045 and 047 had taken 23 to 25 minutes.

What was run and seen on release 1.1's build (commit b941ff3 with the 1.4 GHz grade's work beside
it, which does not touch these files):

- On four simulating threads, as the step ran, one run reached the first PASS lines in about 3
  minutes and then advanced about 2.5 ns of simulated time a minute (354,867 ps at 20:47, 382,389 ps
  at 20:57); a second four-thread run of the same build reached 400 ns in about a minute.
- The dumps of the slow and the fast run hold the same values at every time step up to 380 ns: the
  values are deterministic, and only the speed varied. That rules out the seeded random start values
  and an unknown oscillating through the slice stand-in.
- OpenSTA's ``check_setup -loops`` on the ECO top linked with the slice netlist found no
  combinational loop, and the simulator's own report of rings without delay (as its stall note
  says to ask for it) named none in the first 400 ns.
- In the slow run the main thread used about 80% of the CPU time and the other three were nearly
  idle.

The cause is therefore taken to be the simulator's scheduling across threads on this netlist, not
the design or the bench; the 120 s note itself (time 515829 ps is clock edge 1237) did not appear in
these runs. The note was not reproduced here, so this is the best explanation the evidence gives,
not a proven one. The netlist run now simulates on one thread in a fixed order (``tools/run_sims.sh``,
commit 29fb8cb), still compiling on four. Two runs on the ECO top passed in 534 s and 557 s with
25 of 25 bench checks and none of 10,679 always-on flops unknown, and their dumps are equal at all
13,556 time steps. The RTL run and the other netlist runs keep their threads.

Every simulation step of ``make signoff`` now runs under an outer time limit
(``scripts/time_limit.sh``, commit a31739c): 300 s for the short runs (8 to 45 s in release runs)
and 3,600 s for the slices-off runs (about six times a run alone). A step past its limit fails
with a FAIL line and its processes end: the offsim step under a 30 s limit printed

.. code-block:: text

   FAIL time limit: stopped after 30 s: env THREADS=4 ... bash tools/run_sims.sh offsim netlist

and ``tests/test_time_limit.py`` holds that behaviour. CI runs no simulation of its own outside
sign-off's checks, which are not wrapped, so it has no such limit.

ECO top's equivalence folder
----------------------------

``make equiv-rcm_top_eco`` took its work folder's real path with ``readlink -f`` before the folder
existed, which gave an empty path, so the proof ran in /equiv. The folder is now made first, and an
empty or missing path fails the target (``tools/equiv.mk``, commit 29fb8cb). From a build without
build/eco_checks the target printed ``equivalence of rcm_top_eco: build/rcm_top_eco/out/rcm_top.v against its RTL in
/var/cache/rcm/build/eco_checks/equiv_rcm_top_eco/equiv``, and the proof ended equal (exit 0, 12 s,
as expected); the bad case, in the folder's ``equiv_bad`` beside it, ended unequal (exit 1, 14 s, as
expected). build/ is a link to /var/cache/rcm/build on this machine. Run 053 runs release 1.1's
steps with both changes on a clean clone.
