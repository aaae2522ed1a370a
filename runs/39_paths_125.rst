.. ==========================================================================
.. 39_paths_125.rst : worst paths at 8.0 ns and their fixes
.. ==========================================================================

Run 39: worst paths at 8.0 ns and their fixes
=============================================

1. Run
------

Release 1.2's flow was run to the clock stage with clk_core at 8.0 ns in
the SDC and synthesis mapped for 8.0 ns (commit b0e8724, RTL and flow
scripts as at b5acb0f). Each fix below was then judged on its own
placement and clock stage in a clone of its own, on 4 threads. The path
classes come from ``make path-classes PATH_DB=...``, which lists the worst
3,000 clk_core endpoints of a checkpoint by start and end register, with
the mean cell count, cell delay, wire delay, repair buffers and clock skew
(capture minus launch latency) of each class. It reads the checkpoint with
the stage's own wire model, so its worst slack equals the stage's report.
All figures are on placement parasitics at the slow corner in the
functional mode.

2. Release 1.2 at 8.0 ns
------------------------

After placement (row 39a) two endpoints failed, by up to 0.173 ns. The
classes within 0.45 ns of failing are listed below, worst first.

=======================================  ==================================  ======  =====  =========  ======  ===============
Start                                    End                                 Worst   Cells  Cell (ns)  Wire    Cause
=======================================  ==================================  ======  =====  =========  ======  ===============
engine butterfly difference and twiddle  twiddle multiply, first stage       -0.173  36-46  6.5-6.8    0.1     logic depth
engine twiddle multiply, first stage     engine write data                   +0.109  39-43  6.6-6.8    0.06    logic depth
synchronized run flag                    pending table full flag             +0.022  15     6.36       0.14    run flag fanout
ring and soft-bit SRAM read data         ring read data, combiner capture    +0.220  1      0.23       0.03    SRAM access
=======================================  ==================================  ======  =====  =========  ======  ===============

The first stage of the twiddle multiply holds the pre-adds (x_re + x_im,
w_im - w_re, w_re + w_im) in front of the partial products, and the
second stage adds the two halves of each product, rounds, saturates and
passes the butterfly's swap multiplexer. The 512x64 SRAMs of the sample
rings and the soft bits take 6.85 ns from clock to read data at the slow
corner, and their data goes straight into registers. The decoder's branch
metrics into the add-compare-select (runs/04) read +0.606 ns, 18 cells and
4.6 ns of cells with the branch register's 64 loads.

After the clock stage and its repair (row 39b) setup was +0.086 ns, hold
+0.030 ns at the fast corner. The engine's multiply classes read +0.086 to
+0.155 ns, the ring SRAM reads +0.104 ns with the SRAM clocked 0.08 ns
after its capture registers, the pending table's entry read into the
engine descriptor +0.139 ns (20 cells: the drop candidate's priority
encoder, the shared read multiplexer and the start subtraction), and the
run flag into a ring SRAM's enable +0.162 ns (15 cells, 0.47 ns of wire).
The switched registers spread over 1,105 ps at the slow corner (660 ps at
run 37's clock stage).

3. Fixes
--------

Each fix went into the next run, on the same flow.

* Multiplier pre-adds (row 39c, commit 9c46512). fft_cmul registers the
  pre-added operands with the operands themselves, in place of the
  butterfly's difference and twiddle registers and the load's sample and
  chirp registers. The subtraction of the butterfly and the sample
  multiplexer of the load now share their stage with one addition, and the
  multiply stage starts from registers. Every latency stays as it was.
* Ring writes and table insertion (row 39d, commit e73301b). The ring
  bank takes a sample's index from its channel number alone (a channel 0
  sample is a round start whenever it is stored), so the run flag and the
  valid input leave the SRAM address and bit mask. The pending table's
  insertion ignores the run flag, which clears every entry one step later.
* Early SRAM clocks (row 39e, commit e73301b). After the tree, each SRAM
  whose read data has under 0.6 ns of setup slack is clocked 0.35 ns ahead
  of the mean of its capture registers, through an sg13g2_buf_8 of its own
  fed from the tree net, within 500 um, whose arrival comes nearest to that
  target (flow/clock_skew.tcl). The inputs of these SRAMs had 1 ns and more
  once the ring writes were shortened.

The before-and-after figures are given below.

===  ==============================  ==========  ========  ==========  ==========  =========  ======  ==========
Row  RTL and flow                    Placement   Clock     Hold fast   Spread      Instances  Cell    Worst class
                                     WNS (ns)    WNS (ns)  (ns)        slow (ps)   placed     um2     at the tree
===  ==============================  ==========  ========  ==========  ==========  =========  ======  ==========
39a  release 1.2 at 8.0 ns           -0.173      n/r       n/r         n/r         88,690     1.221M  n/r
39b  as 39a, clock stage             -0.173      +0.086    +0.030      1,105       88,690     1.221M  multiply
39c  multiplier pre-adds             +0.209      -0.052    +0.031      634         86,286     1.212M  ring reads
39d  and ring writes, insertion      +0.227      +0.108    +0.028      960         86,346     1.212M  ring reads
39e  and early SRAM clocks           +0.227      +0.135    +0.028      960         86,346     1.212M  soft bits
===  ==============================  ==========  ========  ==========  ==========  =========  ======  ==========

In row 39c the tree placed ring SRAMs 0 and 2 0.15 to 0.17 ns after their
capture registers, and their reads failed by up to 0.052 ns. The spread
changes from placement to placement by hundreds of picoseconds with the
same clock flow. In row 39e the stage moved five SRAMs as listed below.

.. code-block:: text

   Macro                                Slack   Capture  Before  Target  After   Wire um
   u_combiner.u_ram_0.g_512x64.u_macro  0.135   2.596    2.628   2.246   2.628   387
   u_combiner.u_ram_1.g_512x64.u_macro  0.307   2.619    2.710   2.269   2.296   214
   u_ring_bank.u_ram_0.g_512x64.u_macro 0.173   2.823    3.006   2.473   2.747   384
   u_ring_bank.u_ram_1.g_512x64.u_macro 0.202   2.788    2.940   2.438   2.546   306
   u_ring_bank.u_ram_2.g_512x64.u_macro 0.105   2.831    2.833   2.481   2.539   329
   u_ring_bank.u_ram_3.g_512x64.u_macro 0.201   2.787    2.953   2.437   2.422   355

The remaining classes within 0.45 ns at the clock stage of row 39e are
the soft-bit memory u_ram_0's read (+0.135 ns, no tap with room within
the reach), the engine unit gate's enable from the scheduler (+0.157 ns,
the gate is clocked from the head of its tree 2.6 ns ahead of the
scheduler's register), the decoder's branch metrics (+0.344 ns) and its
mark register into the branch offset (+0.368 ns).

4. Not checked
--------------

No routing was run in these rows, and only the functional mode at the
slow corner was classified. The early taps reached the 0.35 ns lead for
two of the six SRAMs. The estimate of a tap's arrival (0.12 ns for the
buffer and 0.6 ps/um of wire) was set from one trial and misses by up to
0.27 ns. The path classes of the shift and capture modes were not read. The class
table stops on a path file without its header or with a line that does
not parse, as seen on a file without the header and on one of eleven
columns.
