Release 1.4: sign-off's records of the four levels
==================================================

Sign-off's record check compares a release run's main figures with ``runs/signoff.csv`` within
2%. The four levels of release 1.4 were recorded on the build of run 064 (commit 4d0437f, a clean
clone; the flow's figures equal to run 063's), with ``signoff run ... --record``:

- ``rcm_slice_b0`` and ``rcm_slice_1400``: whole runs, 7 threads each side by side, after release
  1.0's slice was built for their frozen start. Both ``SIGNOFF PASS``, 28 passed; lock (no lock
  beside the clone), antenna, rebuilt, levels, faults and record not applicable. Each took 22
  minutes.
- ``rcm_top_b0`` and ``rcm_top_1400``: ``--only bench,size,placement,routing,power,slack,sdc,
  exceptions,constrained``, the checks that give the main figures, 3 threads each beside the slices'
  first runs of the same checks; all passed (``SIGNOFF PARTIAL``, as any run with ``--only``). Their
  power was then recorded again with ``--only power``, after the slices' whole runs had passed: the
  top counts each slice copy with its own level's power only from a passing whole run, and without
  one the first runs gave the tops' own 7.78 and 8.94 mW.

.. csv-table:: Recorded figures
   :header: level, synth cells, setup (ps), hold (ps), slack items, power (mW), wire (um), timed endpoints

   rcm_slice_b0, "31,684", +47.1, +8.9, 54 of 54, 40.14, "294,719", "63,696"
   rcm_top_b0, "30,549", +17.9, +5.0, 81 of 81, 328.92, "806,024", "92,802"
   rcm_slice_1400, "32,725", +11.1, +8.7, 54 of 54, 47.43, "298,399", "63,696"
   rcm_top_1400, "30,835", +22.1, +3.3, 69 of 69, 388.35, "798,067", "92,599"

Sign-off's slack is at every mode and corner; the flow's own figures on the same layouts were
+38.6/+9.3 (B0's slice), +15.4/+4.0 (B0's top), +13.8/+9.3 and +16.9/+2.5 ps (the 1.4 GHz grade's).
The 1.4 GHz slice's record moves from release 1.2's 34,442 cells and +10.1 ps to 32,725 and
+11.1 ps; its top's from 30,419 cells and +2.1 ps to 30,835 and +22.1 ps, now that synthesis
times it (run 063).

The tops' power with the slices, recorded by the second run: B0 328.92 mW (A1: 328.62), the 1.4 GHz
grade 388.35 mW (release 1.2: 388.29).

Not run here: the tops' whole runs, which the release run makes (run 066) and compares with these
records.
