CI alone on a clean clone of 56aedde
====================================

``env HOME= bash .ci/run`` (which installs its packages and runs ``make ci``) ran alone on the
machine in a clean clone of commit 56aedde, whose design files equal those of the release commit
b0feef1, with CI's default threads (flow 6, checks 4). It passed in 901 s (15 minutes), within
the 30-minute aim:

.. code-block:: text

   listed misses: 0
   27 passed, 0 failed
   rc=0 secs=901

Among the 27 steps, the ECO stage was built on the rebuilt 1.0 top and ``signoff run
signoff/rcm_top_reset_isolation.toml --only lock,design,bench`` ran on it.
