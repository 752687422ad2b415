drc on a second draw of windows
===============================

Sign-off's drc checks a sample of each die's 10 um windows. To see more of both layouts, its check
ran alone (``--only drc --seed 2``, each with its own ``--out``) on another draw of windows, on the
signed-off build of 8175704, from commit 1ac89eb (the same design):

.. code-block:: text

   rcm_slice, 4 threads:  PASS  drc  3 of 3 items passed, 948 s
           the deck ran on 40 of the die's 196 windows; 30198 markers lie in 10 rules that
           stock blocks break too, and are not judged
   rcm_top, 10 threads:   PASS  drc  3 of 3 items passed, 4917 s
           the deck ran on 413 of the die's 2065 windows; 364788 markers lie in 15 rules that
           stock blocks break too, and are not judged

No marker lies in a judged rule in either draw. The unjudged markers at the top lie mostly in
V7.M8.AUX.2 (196,919) and the via-to-metal rules V2 to V6 (about 30,000 each), then M1.S.2 (18,255)
and LIG.S.4-5 (17,902); at the slice in V4.M5.AUX.2 (10,060), V5.M6.AUX.2, V2.M3.AUX.2, M1.S.2 and
LIG.S.4-5. Whether the second draw's windows overlap the first's was not determined. These runs
are no sign-off (``--only``); the whole runs 029 and 034 are.
