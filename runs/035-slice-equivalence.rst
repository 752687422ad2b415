The slice's own equivalence proof: the release queue's unknown
==============================================================

The project's own proof of the routed slice against its RTL had ended with no answer (exit 2)
since the release queue became 13 entries deep: in CI after 1,191 s of a 1,800 s budget, with the
reset named after 1,350 s, at a budget of 3,600 s after 1,161 s, and with registers that no reset
sets chosen after the reset after 1,421 s.

On the build of 8175704, run one thread at a time beside the top's whole sign-off run:

* The synthesized netlist, before scan and layout, also ended with no answer, after about 500 s.
  Its points that differ were the eight bits of ``u_event_queue.u_release.head_data``, the head
  register of the release queue, and no port showed the difference.
* The reference's findings list one unknown in the slice: the queue's read of its storage at the
  pointer after the read pointer, which can pass the end of its 13 entries (``rtl/slice/rcm_fifo.sv``
  line 55). The pointers wrap at 12, so the read never passes the end, but the reference reads an
  unknown there and the netlist some value.
* With that unknown allowed to stand for any value, the synthesized netlist proved in 22 s on one
  thread, and the routed netlist in about 40 s on four.

The equivalence job now allows that one unknown and refuses a reference with any other. On the
same build, ``make equiv-rcm_slice`` passes in 33 to 39 s and ``make equiv-bad-rcm_slice`` finds
the inverted ``ev_ready`` (exit 1); the top's jobs, unchanged, pass in 25 to 27 s and find the
inverted ``w_db_ready``. The row equivalence_rcm_slice leaves the pending list.
