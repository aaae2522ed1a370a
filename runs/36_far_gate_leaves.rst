.. ==========================================================================
.. 36_far_gate_leaves.rst : leaf buffers for far register clock gates
.. ==========================================================================

Run 36: leaf buffers for far register clock gates
=================================================

1. Cause
--------

Run 34's sign-off failed on three clock pins of g_engine[1] at 165 ps
(typical corner, limit 150 ps) and on one flop output at 307 fF (limit
300 fF). The registers of that leaf lie within 293 um of their buffer. The
slow edge came from the register clock gates of the engines, whose clock
pins sat up to 762 um from their own leaf driver and saw up to 442 ps at
the slow corner. Ten gates were in that state, on eight leaves,
because the clock stage gives far registers leaves of their own but passes
over a gate.

2. Fix
------

A new stage between the repair rounds and the diodes stage
(flow/clock_leaves.tcl, ``make leaves``) reads the repaired layout on an
extraction of its own, makes each driver over its capacitance limit one
size larger, gives each switched register gate more than 300 um from its
leaf driver a leaf buffer of its own, and routes the changed nets. The
stage ran three times on run 34's repaired database (commit b797ced's
stages up to the repair rounds), each time in a copy of run 34's build
folder. The first try extracted in the routing session, and the detailed
router then refused the wires (DRT-1010 on non-orthogonal Metal2 pieces
at the SRAM pins). The stage now extracts in a session of its own.

.. code-block:: text

   Capacitance: u_viterbi.u_output.frame_done$_DFF_PN0_/Q, sg13g2_sdfrbpq_1 to sg13g2_sdfrbpq_2
   Far clock gates: 8 nets, 10 leaf buffers
   Nets routed again: 32
   Detailed route violations left: 0

3. Where the new leaf is fed
----------------------------

The timing after the diodes stage's first session, on its extraction, is
given below for two feeds. Run 34 had neither stage.

===========================  ==========  ==========  ==========  ==========
Feed of the new leaf         Setup slow  Hold fast   Hold slow   Commit
===========================  ==========  ==========  ==========  ==========
none (run 34)                +0.1789     -0.0055     +0.0748     ac07037
two levels above the leaf    -0.0647     -0.0292     -0.0643     464c9f8
one level above the leaf     +0.0597     -0.0062     +0.0946     7fe9f29
===========================  ==========  ==========  ==========  ==========

With the feed one level up, the diodes stage padded six hold endpoints
(fast hold +0.0393 ns afterwards) and then stopped on its own setup check:

.. code-block:: text

   [ERROR FLW-0053] Targets missed in func: slow setup 0.0555 ns, under 0.100 ns

So no finished layout exists for run 36. The worst setup endpoint,
u_frag_matcher.ram_wdata[7], sits behind the gate u_frag_matcher.cell_1768,
whose clock came earlier with the new leaf. The four gates of the table
below were then read on run 36's repaired database at placement parasitics
with the leaf buffer fed from the leaf net itself (a repeater beside the
gate), from one level up and from two levels up.

==============================  ========  ========  ========  ========
Clock arrival at the gate (ns)  Before    Repeater  One up    Two up
==============================  ========  ========  ========  ========
u_frag_matcher.cell_1768        2.315     2.554     2.177     2.028
g_engine[0] cell_798            2.491     2.793     2.421     2.363
g_engine[1] cell_804            2.410     2.674     2.311     2.435
u_ring_bank.cell_533            2.580     2.758     2.561     2.332
ram_wdata[7] setup slack        +0.32     +0.47     +0.12     -0.01
Worst clk_core setup            +0.13     +0.13     +0.12     -0.01
Worst clk_core hold (fast)      n/r       -0.02     -0.04     -0.08
==============================  ========  ========  ========  ========

The repeater costs no setup on that reading, and its hold misses are
scan-data paths of under 0.03 ns, which the diodes stage pads. Commit
883bdd5 feeds the leaf that way. Its leaves stage then ran on run 34's
repaired database (721 s, 24 nets routed again, no router violation), and
the func mode on its own extraction reads as follows.

.. code-block:: text

   func   setup  slow      0.1793
   func   hold   fast     -0.0057
   func   hold   slow      0.0312

Setup is back at run 34's +0.179 ns. Fast hold is left to the diodes
stage's pads, as in run 34. Slow hold fell from +0.075 ns to +0.031 ns,
just over the +0.030 ns goal, and the diodes stage pads to the fast corner
only, so that margin is the next build's risk. The diodes stage, finish
and sign-off of this commit have not run.

4. Not run
----------

No GDS, sign-off, antenna probe or project check exists for either
variant of run 36. The
diodes stage also wrote its congestion report under a garbled file name in
the working folder on its second pass; it no longer asks for the report.
