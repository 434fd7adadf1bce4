..  ==========================================================================
..  node_b01_sender_credit.rst  Chain sender credit after a receiver fall
..  ==========================================================================

=========================================================
Bench runs b01 and b02: sender credit after a level fall
=========================================================

Both node configurations sent one word more than the chain link allows
after every fall of ``chain_out_receiver_up``. The downstream node drops
the level in cycle d, the sender's port register reads it low in cycle
d + 1, and the sender still took a credit in that cycle, so
``chain_out_valid`` was high in cycle d + 2 with the next word of the
block. The interface, section 5.3, keeps the count at zero while the
registered level is low.

1 Cause
=======

In ``chain_sender`` the send condition was the credit count above zero,
the node's own level and the frame logic out of reset. The count is
cleared at the edge that ends the first cycle in which the registered
``receiver_up`` reads low, so in that cycle it still held the old credits.
The word reached the downstream port register while that node's link was
still down and was dropped, so no data was lost with a neighbour built to
the documents. A receiver that keeps its link down for three cycles after
its fall would have taken it as word 0 of the restarted frame.

The node testbench did not see it, because its downstream model judges a
word only against the credits that it granted and keeps them through a
fall of four cycles. The protocol models copy the RTL's send condition and
had no check on it.

2 Runs
======

Run b01 is the node bench of ``signoff run --only lock,design,bench`` on
the RTL of ``fd1a52e`` with the testbench that now checks every
``chain_out_valid`` against ``chain_out_receiver_up`` two cycles earlier,
the sender's registered level in the cycle of the credit. Run b02 is the
same bench on the mended RTL of ``39adadc``.

::

  b01 node     FAIL  bench  14 of 16 items passed
    fail run/test=aborts,seed=10,start=fabric_first: ERROR aborts cycle 9740:
         chain_out word sent on a credit taken while the registered
         chain_out_receiver_up was low
    fail run/test=credits,seed=1: ERROR credits cycle 1845: (the same)
  b01 node_m3  FAIL  bench  14 of 16 items passed
    fail run/test=aborts,...,cases=m3: ERROR aborts cycle 8652: (the same)
    fail run/test=credits,seed=1,cases=m3: ERROR credits cycle 1656: (the same)
  b02 node     PASS  bench  16 of 16 items passed
  b02 node_m3  PASS  bench  16 of 16 items passed

The message and pipeline models now also check that the sender takes no
credit while its registered receiver level is low. With the former send
condition both fail that check (``chain_messages`` after 44,781 states,
``link_pipeline`` after 158,589). With the mend
``make model`` passes all three models.

=================  ====================  ====================
Model              Before the mend       After the mend
=================  ====================  ====================
chain_messages     fails the new check   702,291 states, 10 s
link_pipeline      fails the new check   549,355 states, 147 s
chain_control      (unchanged)           4,551,758 states, 27 s
=================  ====================  ====================

3 Abort length
==============

With the mend the last word before a fall reaches the downstream port
register two cycles after the fall, one cycle earlier than before. Copies
of the two models with shorter aborts were run and kept out of the
repository (in the pipeline model's copies the cycle bounds of the abort
invariants follow the abort length).

==============  =================================  ===========================================
Abort cycles    chain_messages                     link_pipeline
==============  =================================  ===========================================
3               pass, 649,134 states               pass, 588,644 states
2               fail: credits within the           fail: credits, words and free entries
                receiver's free entries            within eight
==============  =================================  ===========================================

Three cycles are therefore the least that work. The node keeps four
(specification, section 8.8), which the locked testbench checks.

4 Fix
=====

``send`` now also needs the registered ``receiver_up``. The top of both
nodes changes and the tiles do not. Both nodes were laid out again from
the mended RTL in the release run that ``runs/release_2_3_signoff.rst``
records.

5 Not checked
=============

- No gate-level run was made of the mended sender outside the sign-off
  runs of the release record.
- The shortened-abort copies of the models were run once each and are not
  in the repository. The controller model has no words and was not run
  with a shorter abort.
