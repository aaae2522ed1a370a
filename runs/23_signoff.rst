.. ==========================================================================
.. 23_signoff.rst : complete sign-off of the run 22 layout
.. ==========================================================================

Run 23: sign-off of the rebuilt layout
======================================

1. Run
------

``signoff run signoff/haugesund_demod.toml --record --out
build/signoff/full`` on the finished layout of run 22, in the func, sw_off
and shift modes, with the pending rows of run 22. The project's checks ran
beside it (``make checks``, ``make check-floorplan``, ``make supply-pins``).

2. Results
----------

The table gives each check's verdict (the sign-off log, build/signoff/full).

===========  ========  ===================================================
Check        Verdict   Note
===========  ========  ===================================================
lock         PASS      locked limits unchanged
design       PASS
size         PASS
placement    PASS
structure    PASS      15 unread inputs, listed
bench        PASS      13 of 13; the runs took 42 s in all beside the
                       other checks
antenna      PASS
crossings    PASS      11 of 11
coverage     PASS
equiv        PASS
grid         PASS
parasitics   PASS
electrical   FAIL      16 of 28: fanout and slew below; port buffers pass
slack        OPEN      56 of 60, pending row
corners      PASS
exceptions   PASS
clocks       PASS      24 of 24 (run 19 failed the clock-pin slew)
constrained  PASS
sdc          PASS
gatesim      PASS      18 of 18
macros       PASS      23 of 23
power        PASS
mutants      PASS      27 of 30, 14 of 20
ir           PASS      VDD_SW 0.63%, VDD_AON 0.13%, VSS 0.76%
routing      PASS
lvs          PASS      14 of 14, decap cells included; SRAMs black boxes
rtl          PASS
drc          not read  eight deck parts finished with no marker (front,
                       back, wells, extra1 to extra5); extra0 had not
                       finished after 96 minutes, so no verdict
===========  ========  ===================================================

The project's checks on the same layout all passed: scan shift through the
ten chains (2,124 shifts), the four-state reset simulation (no unknown
control output after 548 clk_host cycles), check-domains (13 checks),
power cycles, the floorplan check (10 checks) and the supply pins.

3. Misses
---------

Slack. The functional and sw_off modes miss setup by 0.097 ns on
u_out_fifo.commit_ptr[8] and wr_ptr[2], as run 22 found. The shift mode,
which the clock stage had left at +0.527 ns, misses recovery by 0.157 ns on
five and setup by 0.095 ns on seven endpoints, all from rst_core_n through
the synchronizer bypasses (u_out_fifo's pointer synchronizers,
u_host_regs.reg_rdata). Routing and the repair loop repair the functional
mode only, and their changes on those paths went unseen in shift.

Electrical. Every switching port now has its buffer, and no clock pin is
over 150 ps. Two items fail in every mode:

.. code-block:: text

   fanout/func/slow_1p08V_125C: clkbuf_0_clk_core_regs/X 32 (at most 8)
   slew/func/slow_1p08V_125C: u_combiner.u_ram_1.g_512x64.u_macro/A_DIN[21]
     0.6493 ns (at most 0.5952), A_DIN[18] 0.6369 ns

The fanout is the tree builder's: with 500 um between buffers it drove the
32 second-level buffers of the always-on register tree from its root (4
with 200 um, run 20 trials A and C). The flow reads no clock-net fanout
after the tree. Why the repair loop, which repairs slew with a 10%
margin, left the two SRAM inputs was not traced.

4. Next
-------

- A fanout repair of clock nets after the tree (or 200 um between
  buffers) and a slew margin at SRAM inputs in the repair loop.
- A shift-mode session after routing and after the repair loop, as after
  the clock stage.
- The fence spread, so that repair repeaters and the output buffer's
  write side stay beside their nets and the SRAM.
