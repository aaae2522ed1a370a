.. ===========================================================================
.. design_review.rst : faults found in the plan and their fixes
.. ===========================================================================

==============================
Haugesund-DEMOD design review
==============================

1. Method
=========

The plan was reviewed before design work by reading only the requirements
and the plan, working concrete cases through it (normal operation, limits,
errors, mode changes, and the physical and timing budgets). A second review
of the plan worked four more cases. Faults found while writing the
specification are added with the same method. Each row gives the failing
case, its severity, the fix or the reason for none, and the test or run that
covers it. A covering test named here is the one that must show the fault;
its present result is kept in the verification plan and the run records.

2. Plan review
==============

The first review found the faults below.

=====  =============================================================  ========  ===============================================  ===================================
Row    Failing case                                                   Severity  Fix                                              Covered by
=====  =============================================================  ========  ===============================================  ===================================
R1     At power-up the idle engines and decoder keep their unit       high      Every unit clock gate in PD_SW is held open      Power-up from random and all-ones
       gates shut through the 16-cycle switched reset, so their                 while the switched reset is asserted.            starts (gate simulation); four-state
       flops keep unknown state and unknown spectra reach the                                                                    power-cycle netlist simulation
       buffer when the clamps open.
R2     The clamp enable is a clk_host signal in front of clk_core     high      Clamps in front of clk_core logic use a copy     Bench runs power and pwr_loss:
       logic. A power-down during a frame write drops the write                 synchronized to clk_core; power-down waits for   power-down and loss at several
       strobe at a random phase, the write pointer can settle half              idle and for that copy; the buffer commits only  phases of a frame write
       updated and a cut-off frame stays in the buffer.                         at the last word of a good frame.
R3     One domain's reset alone cannot flush the two-clock buffer.    high      One buffer reset, asserted by either reset       Bench runs rst_core and rst_host,
       rst_core_n alone with 10 unread words moves the Gray write               input and released into each side by its own     with an access in the first cycle
       pointer 40 to 0 (four bits), and the read side sees 482                  synchronizer; reads are not acknowledged until   after each reset
       stale words; rst_host_n alone replays 30 words.                          the read side is released.
R4     On loss of pwr_good the clamps close 5 to 9 clk_core cycles    medium    Both clamp-enable copies are asserted            Four-state power-cycle netlist
       late, while the switched outputs are already unknown.                    asynchronously by the raw pwr_good fall and      simulation; bench run pwr_loss
                                                                                released synchronously.
R5     In scan shift the controller's flops shift data, so pwr_en,    medium    In test mode pwr_en is held, the switched gate   Scan shift simulation through every
       the switched gate and the reset synchronizers follow the                 open, the switched reset released and the        chain; shift.sdc case analysis
       pattern and break every switched chain.                                  clamps open; every clock gate is an
                                                                                sg13g2_slgcp_1 with its test enable on scan_en;
                                                                                reset synchronizers are bypassed.
R6     12-bit modulo metrics wrap on clean strong frames: with        high      Soft values saturate to 6 bits at the branch     Bench runs clean and long (full
       8-bit soft values the free-distance rival lies 3,810 away.               metric unit, so the spread stays below 1,323.    scale); model self-test of the
                                                                                                                                 spread bound
R7     Repeaters in front of a clamp were put in PD_AON; a switched   high      Buffers in front of a clamp belong to PD_SW      Clamp and AON-row check on the
       chain's tail runs about 3,260 um to its clamp and repair                 and sit in PD_SW rows; the clamp is the first    routed database; slew and
       leaves AON cells on PD_SW rows or an unbuffered net.                     AON cell, on the region edge facing its source.  capacitance in sign-off
R8     A window starting on an odd sample overruns the load: 21 of    medium    The load writes one value a cycle, merged with   Bench runs clean and workload
       31 inner pairs land in one bank, 54 to 61 load cycles                    pass 1, so bank parity never stalls it; an odd   (odd s0); PERFSPEC; engine unit
       against 48 free.                                                         start drops the first word's lower half.         test (odd starts)
R9     The 256-step traceback memory is shorter than a 341-step       medium    Sliding-window traceback: every 64 steps a       Bench run long (341 steps)
       frame, so steps 0 to 84 are overwritten before they are read.            128-step traceback releases the oldest 64 bits.
R10    The west column does not fit with 40 um channels; with 80 um   medium    40 um halos (80 um channels), traceback memory   First floorplan and global route
       channels it needs about 1,790 um against 1,730 um.                       moved east beside the header memory.             with no overflow
R11    The sizing rule can pick a third engine that the outline       medium    The die is the notched core at 52% plus the      Utilization script on the placed
       cannot hold.                                                             margin; a third engine needs a new floorplan.    design
R12    A core-wide Metal5 grid can miss the 64x64 macro's VDDARRAY    medium    A Metal5 grid for each SRAM, offset so at least  Sign-off grid and LVS checks on
       pins, which lie only in its top 19 um.                                   two straps cross every supply pin band.          every macro
=====  =============================================================  ========  ===============================================  ===================================

3. Second review
================

The second review of the plan found the cases below.

=====  =============================================================  ========  ===============================================  ===================================
Row    Failing case                                                   Severity  Fix                                              Covered by
=====  =============================================================  ========  ===============================================  ===================================
S1     A frame commit moves the Gray write pointer by a whole frame.  high      The commit pointer stays in clk_core; a          Bench runs clean and workload
       From 0 to 20 four bits change together and clk_host can                  published pointer steps towards it by one word   (frames read whole); assertion on
       capture 31, so the host reads 11 stale words; from 12 to 32              a cycle and only its Gray code crosses.          one-step Gray changes
       it can capture 0 and a good frame is lost.
S2     Channels can start one sample apart after a reset: the rings   high      Every round starts with channel 0; after a       Bench run clean (the stream starts
       have no common time base, so a fragment hopped from channel 3            switched reset samples are discarded until       at channel 14 after power-up)
       to 20 is read one chip early and its peak moves by a bin.                channel 0, so all rings share one index.
S3     A 10 ns pwr_good dip between clk_host edges sets the clk_core  high      An always-on flop set asynchronously by          Bench run pwr_loss (short dip)
       clamp copy, which the synchronizer never sees, so the clamps             pwr_good low holds both clamp copies and starts
       reopen without a reset and a frame without its start is                  the power-down; it clears only at off.
       committed as good.
S4     An asynchronous clamp edge in the setup window of the commit   high      The clamped write interface passes three         Bench run pwr_loss (loss during a
       pointer can load some bits and hold others (12 to 32 gives 44            always-on clk_core registers; all of it is       frame write); four-state
       or 0), corrupting committed frames.                                      discarded once the synchronized loss is set.     power-cycle netlist simulation
=====  =============================================================  ========  ===============================================  ===================================

4. Found while writing the specification
========================================

The faults below were found while the plan was turned into the
specification.

=====  =============================================================  ========  ===============================================  ===================================
Row    Failing case                                                   Severity  Fix                                              Covered by
=====  =============================================================  ========  ===============================================  ===================================
D1     With a 240-cycle engine period a symbol holds 38.3 slots, so   high      Engine period 230 cycles: 40 slots of 115        Bench run workload, PERFVISIT
       search windows fall on a 120-cycle grid that drifts against              cycles divide the symbol exactly, and each
       the symbol and a channel's revisit alternates between 4,560              trigger restarts the slot grid.
       and 4,680 cycles, over the 4,600 limit.
D2     The plan lets an engine's load and unload share the 48 free    medium    The load runs together with pass 1 and the last  Engine unit test (cycle count);
       cycles; a load of one ring that meets four ring writes then              pass streams passes 5 and 6 to the peak unit,    PERFSPEC in the bench
       leaves under 10 cycles of slack for the pipeline.                        so a window takes 203 cycles plus refusals.
D3     Spectra and soft bits are internal, so a bench that may only   medium    Order-independent signatures (SPECSIG,           Bench runs clean and long
       use the ports cannot compare them with the model.                        SOFTSIG) readable as status registers.
D4     The SFD rule (first window with m_sfd > m_pre, boundary        high      The boundary is placed in the window when d <    Model self-test of every s0 mod 64;
       there when d < 32) fails for a full-scale frame with s0 mod              16, or d < 48 with 4 m_pre >= m_sfd; else in     bench runs clean and workload
       64 = 31: the magnitude estimate is up to 12% off, so the                 the symbol before.
       window that first shows the SFD lies wholly inside it and
       s0 comes out 64 samples late.
=====  =============================================================  ========  ===============================================  ===================================

5. Coverage in the final sign-off
=================================

5.1 Checks of the complete run
------------------------------

The complete sign-off (``make signoff``) runs the sign-off command on the
finished layout into build/signoff/full, then the project's checks
check-floorplan, supply-pins and clock-report, and ``make -k checks``
(scan-sim, x-check, check-domains and power-cycle). An item of the sign-off
command is named by its check and item as they stand in
build/signoff/full/report.json, for example gatesim final/test=power. A
gatesim item passes only when the run passes from all four starts (seed1,
seed2, seed3 and ones), and the bench's last line in the log of each start
in build/signoff/full/gatesim/final is then BENCH PASS. The project's checks
print their PASS and FAIL lines in make's output. They keep them in
build/checks (run.log of scan_sim, x_check and power_cycle, and
domains/check_domains.log) and, for check-floorplan, in
build/flow/logs/check_floorplan.log.

The table gives, for each row, the checks of the complete run that show its
fault, the design they run on, the line that gives their result, and the
result in run 27 on the layout of run 26 (runs/27_signoff.rst). The
project's checks of that run are those of scripts/checks.mk, and every one
of them passed. The clean rebuild of run 28 (runs/28_clean_rebuild.rst)
gave the same layout and the same verdict on every check named here.

=====  ====================================  =========================  ====================================================  ========
Row    Check in the sign-off run             Runs on                    Report line                                           Result
=====  ====================================  =========================  ====================================================  ========
R1     gatesim, every run from three random  final netlist              gatesim final/test=NAME for each of the nine runs     pass   
       starts and from all ones
R1     make power-cycle                      final netlist, four-state  PASS power cycles                                     pass   
R1     make x-check                          final netlist, four-state  PASS no unknown control output after reset            pass   
R2     Bench runs power and pwr_loss         RTL                        bench run/test=power, run/test=pwr_loss               pass   
R2     gatesim runs power and pwr_loss       final netlist              gatesim final/test=power, final/test=pwr_loss         pass   
R3     Bench runs rst_core and rst_host      RTL                        bench run/test=rst_core, run/test=rst_host            pass   
R3     gatesim runs rst_core and rst_host    final netlist              gatesim final/test=rst_core, final/test=rst_host      pass   
R4     make power-cycle                      final netlist, four-state  PASS power cycles                                     pass   
R4     Bench run pwr_loss                    RTL                        bench run/test=pwr_loss                               pass   
R4     gatesim run pwr_loss                  final netlist              gatesim final/test=pwr_loss                           pass   
R5     make scan-sim                         final netlist, four-state  PASS scan shift                                       pass   
R5     Timing in mode shift, with test_mode  final database, extracted  exceptions reasons, paths; slack KIND/shift/CORNER    pass   
       and scan_en held at 1 by case         parasitics
       analysis
R6     Bench runs clean and long             RTL                        bench run/test=clean, run/test=long                   pass   
R6     gatesim runs clean and long           final netlist              gatesim final/test=clean, final/test=long             pass   
R7     make check-domains                    final database             PASS  crossings_clamped, PASS  clamps_well_formed,    pass   
                                                                        PASS  aon_in_fence, PASS  cells_on_rails; checks: N,
                                                                        failures: 0
R7     electrical, in every mode at every    final database, extracted  electrical slew/MODE/CORNER, capacitance/MODE/CORNER  pass   
       corner                                parasitics
R8     Bench runs clean and workload,        RTL                        bench run/test=clean, run/test=workload               pass   
       PERFSPEC at most 240
R8     gatesim runs clean and workload       final netlist              gatesim final/test=clean, final/test=workload         pass   
R8     goals, spectrum interval              RTL (workload figure)      goals bench_spectrum_cycles                           pass   
R9     Bench run long                        RTL                        bench run/test=long                                   pass   
R9     gatesim run long                      final netlist              gatesim final/test=long                               pass   
R10    macros, placement and routing         final database             macros inside, overlap; placement legal; routing      pass   
                                                                        rules, opens, shorts
R10    make check-floorplan                  placed database            PASS  macro_channels, PASS  macro_halos               pass   
R11    make check-floorplan                  placed database            PASS  utilization                                     pass   
R11    goals, die area                       final database             goals die_area_um2                                    pass   
R11    size, cells against 1.5 times the     synthesized netlist        size cells                                            pass   
       plan
R12    macros, supply pins on the grid       final database             macros supply/NAME for each of the five macros        pass   
R12    grid                                  final database             grid connected/VDD_SW, connected/VDD_AON,             pass   
                                                                        connected/VSS
R12    lvs                                   GDS against the final      lvs opens, shorts                                     pass   
                                             database
S1     Bench runs clean and workload, with   RTL                        bench run/test=clean, run/test=workload               pass   
       the assertions published_one_step
       and read_one_step
S1     gatesim runs clean and workload       final netlist              gatesim final/test=clean, final/test=workload         pass   
S1     crossings, Gray pointers through      final netlist              crossings synchroniser/u_host_bridge.idle             pass   
       two-flop synchronizers
S2     Bench run clean                       RTL                        bench run/test=clean                                  pass   
S2     gatesim run clean                     final netlist              gatesim final/test=clean                              pass   
S3     Bench run pwr_loss                    RTL                        bench run/test=pwr_loss                               pass   
S3     gatesim run pwr_loss                  final netlist              gatesim final/test=pwr_loss                           pass   
S4     Bench run pwr_loss                    RTL                        bench run/test=pwr_loss                               pass   
S4     gatesim run pwr_loss                  final netlist              gatesim final/test=pwr_loss                           pass   
S4     make power-cycle                      final netlist, four-state  PASS power cycles                                     pass   
D1     Bench run workload, PERFVISIT at      RTL                        bench run/test=workload                               pass   
       most 4,600
D1     gatesim run workload                  final netlist              gatesim final/test=workload                           pass   
D1     goals, search revisit                 RTL (workload figure)      goals bench_revisit_cycles                            pass   
D2     Bench run workload, PERFSPEC at most  RTL                        bench run/test=workload                               pass   
       240
D2     gatesim run workload                  final netlist              gatesim final/test=workload                           pass   
D2     goals, spectrum interval              RTL (workload figure)      goals bench_spectrum_cycles                           pass   
D3     Bench runs clean and long, SPECSIG    RTL                        bench run/test=clean, run/test=long                   pass   
       and SOFTSIG against the model
D3     gatesim runs clean and long           final netlist              gatesim final/test=clean, final/test=long             pass   
D4     Bench runs clean and workload         RTL                        bench run/test=clean, run/test=workload               pass   
D4     gatesim runs clean and workload       final netlist              gatesim final/test=clean, final/test=workload         pass   
=====  ====================================  =========================  ====================================================  ========

5.2 Tests outside the complete run
----------------------------------

Some tests named in sections 2 to 4 do not run on the final layout. The
table gives where each of them runs and the check that covers the same
fault on the final layout.

=======  ====================================  ==========================  ====================================================
Rows     Test                                  Where it runs               Check on the final layout
=======  ====================================  ==========================  ====================================================
R6, D4   Model self-test (spread bound, SFD    make model-test, CI lane    bench and gatesim runs clean, long and workload. The
         at every s0 mod 64)                   model-test                  workload's full-scale frames take 23 of the 64
                                                                           values of s0 mod 64, 31 among them.
R8, D2   Engine unit test (odd starts, window  make unit, CI lane unit     PERFSPEC at most 240 and SPECSIG in the bench and
         of 203 cycles and one per refusal)                                gatesim runs, goals bench_spectrum_cycles
R10      First floorplan and global route      runs 03 and 12 only (run    macros, placement and routing on the final database
                                               records)
R11      Utilization script                    make check-floorplan on     goals die_area_um2 on the final database, size cells
                                               the placed database, also
                                               in the complete run
=======  ====================================  ==========================  ====================================================

5.3 Open
--------

Antenna diodes were not part of the plan's review. In run 25, 16 antenna
diodes stood on VDD_SW rows on nets that always-on cells drive, and each
conducted into the unpowered VDD_SW rail while it was off. The domain check
reported them (diodes_biased). The diodes stage of run 26 re-drives such
nets from VDD_SW or moves their diodes into the fence, and in run 27 the
check passes with no such diode left. This row is closed.

The setup-window case of S4 is open. A clamp edge that loads some bits of
the first always-on write register and holds others cannot be produced by
the zero-delay simulations of the complete run. They show only that a frame
cut by a power loss is never stored and that nothing unknown reaches the
output buffer, and the three-register pipeline that discards a partial load
is argued from its structure.

Two details of the fixes are not checked. The complete run shows that every
macro supply pin reaches its grid (R12), but not that two straps cross each
pin band. It shows that every clamp is an always-on cell inside the fence
(R7), but not that it sits on the fence edge that faces its source.

6. Clock gating and tree review
===============================

Register clock gating and the rebuilt clock tree changed the clocking
architecture, so the changed specification was reviewed by the method of
section 1 before the build, from the requirements and the specification
only. The cases worked were a gate's enable timing across the tree, scan
shift through a gated branch, a gate and its enable while VDD_SW powers down
and up, reset of one domain with gates closed, and the always-on registers'
share of the tree. The review also worked through gating hold, two gates in
series, the switched gate's enable, capture with closed unit gates, latch
state at power-up, registers without reset, Gray pointers behind a gate and
the reset bypass in test mode, and found them handled. The faults it found
are listed below.

=====  =============================================================  ========  ===============================================  ===================================
Row    Failing case                                                   Severity  Fix                                              Covered by
=====  =============================================================  ========  ===============================================  ===================================
C1     The group balance cannot reach 0.05 ns by removing delay       high      The 0.05 ns figure is the step of the delay-     Clock report of the clock stage and
       buffers alone. A register behind the switched gate, a unit               buffer removal, not a target. The tree builder   of the finish stage (make clock-
       gate and a register gate passes two more gate stages than an             balances every gate's branch, its own tree       report), switched flops at the slow
       ungated register, and the earliest group has nothing to                  included, and the 300 ps spread is the only      corner; sign-off clocks, port
       remove.                                                                  aim. No register gates behind the decoder's      registers within 300 ps of the mean
                                                                                gate, so no branch holds three gates.
C2     The always-on branch starts one root buffer from its           high      The branch carries delay buffers at its head in  Clock stage log line of the always-
       registers, so holding it within 0.15 ns of the switched mean             the fence, added while it is early (done by the  on branch; clock report PD_AON
       needs delay that the structure did not allow.                            clock stage since run 15). Always-on registers   rows; sign-off timing func hold at
                                                                                get no register gates.                           the fast corner and the pwr_good
                                                                                                                                 bound
C3     An always-on register gate whose enable follows a clamp or     medium    No register gates in the always-on domain.       Synthesis report of inferred gates
       the power-loss flag samples an asynchronous edge in its                  Synthesis skips the output buffer, registers,    (none under an always-on unit);
       latch, so a whole group can see a runt clock pulse.                      power controller, clamps and core_clocks.        power-cycle check with cuts during
                                                                                                                                 a frame write; sign-off crossings
C4     The specification did not say where clock buffers are placed.  high      Every clock buffer takes the domain of the       make check-domains on the finished
       A buffer of the always-on branch on a VDD_SW row loses its               registers it clocks and is placed on that        database (cells on rows of their
       supply when VDD_SW is off.                                               domain's rows (the clock stage sets the domain   own supply)
                                                                                of each new buffer).
C5     The power shares in the clock section named no run, and        medium    Shares now name release 1.1's sign-off power     Power reading of the clock stage
       gating can cost power at full load, where most enables are               check as estimates. Gates are inferred only for  against release 1.1; sign-off power
       high, while the IR budget was derived without gates.                     groups of four or more registers. Power and IR   and ir on the full-load run (every
                                                                                are judged at full load on the testbench's       channel searched, eight frames
                                                                                full-load run (specification, section 14.5).     assembling 93% of the time, decoder
                                                                                                                                 busy 1.1%, its most). A decoder busy
                                                                                                                                 in every cycle is not simulated
                                                                                                                                 (open)
C6     The 150 ps clock-pin slew limit is given at the typical        low       Every clock net also meets the kit's slew limit  Clock stage electrical report at
       corner, which the flow does not time, and a gate of drive 1              at the slow corner. The tree builder buffers     the slow corner; sign-off
       can carry several leaves.                                                every gate's net like any other clock net.       electrical and clocks (typical
                                                                                                                                 clock-pin slew)
C7     A leaf that holds seven registers and both clock pins of a     low       An SRAM clock pin joins the nearest leaf with    Sign-off electrical, fanout on
       two-port SRAM would have nine loads.                                     fewer than eight loads (the clock stage's rule   clock nets
                                                                                since run 15).
C8     The capture cycle (scan_en low, test_mode high) is in no       low       None. At 20 MHz the scan-port budget leaves      Not covered (open)
       timing mode, so the fall of scan_en at the gates' SCE pins               more than 20 ns. Listed as a limit of the
       ahead of a capture edge is not timed.                                    checks.
C9     clk_host registers have no latency aim, so their port budgets  low       clk_host budgets count from its own mean         Clock report, clk_host rows; sign-
       count from an arrival that the specification did not give.               arrival, which the clock report gives. There     off timing port budgets in func
                                                                                are no register gates on clk_host.
=====  =============================================================  ========  ===============================================  ===================================

6.1 Later tree rules
--------------------

Two rules were added to section 11.4 after the review above, from the
clock stage's group table and run 32's slew miss: unit gates clocked from
the head of their parent tree, and leaf buffers of their own for switched
registers far from their leaf driver (run 31, section 4). They were
reviewed by the same method, from the requirements and the specification
only. The cases worked were a unit gate's enable timing across the tree,
scan shift through a tapped branch and a far leaf, VDD_SW power-down and
power-up, reset of one domain with gates closed, the balance and slew
aims, and the always-on registers' share of the tree. Scan shift, power
sequencing and reset were found handled as written. The faults are listed
below. Rows D1, D5 and D7 are fixed in the wording of the specification,
since the flow already did what the corrected text says. The rule was
later extended to register clock gates far from their leaf (run 36), which
rows D2, D6 and D7 apply to as well. That extension and the rule for slow
register clock pins (run 37) are reviewed in section 6.2.

=====  =============================================================  ========  ===============================================  ===================================
Row    Failing case                                                   Severity  Fix                                              Covered by
=====  =============================================================  ========  ===============================================  ===================================
D1     Section 11.4 named the root buffer of a unit gate's parent     high      The parent tree is the one behind the gate that  Clock stage log (each unit gate's
       tree without saying which tree. Read as the clk_core root in             heads it (the switched gate, or the decoder's    former and new clock net). No check
       the fence, the engines and the decoder would run while the               gate for the trellis), and the tap is the net    traces the path on the database
       switched gate is closed, with VDD_SW off or coming up.                   below its first buffer. The flow walks up        (open).
                                                                                through buffers only and stops at a gate, as
                                                                                the specification now says.
D2     Where the level above a far register's leaf is a gate, the     high      None in the flow. A far leaf is fed only from a  Sign-off electrical and clocks
       far leaf buffer is fed from the gate's own output net, so a              buffer inside its own gate's branch or from      (slew at the slow and typical
       gate of drive 1 drives the wire to a distant leaf.                       that gate's output net, so the register stays    corners) on the final layout
                                                                                gated, but the gate's load is not bounded.
                                                                                Listed as a limit of the tree.
D3     The tap of a unit gate can be one long net from the parent     medium    The clock stage repairs every clock net after    Sign-off electrical (slew,
       tree's first buffer, at risk of the clock-pin slew limit.                the taps move (repair_clock_nets), which         capacitance, fanout) and clocks
                                                                                buffers a long tap.
D4     A unit gate now sees its clock earlier than the leaves by      medium    None needed in the design. The gating setup      Sign-off timing, setup in func,
       most of the insertion delay, which shortens its enable path              check at every gate is timed in every mode with  sw_off and shift at the slow corner
       (estimated 6.0 to 6.4 ns left of 8.695 ns). The switched                 the tree's real arrival, and the switched
       reset feeds that enable.                                                 reset's release into the gates is a clk_core
                                                                                path like any other.
D5     A trellis gate was named in section 11.4 but defined nowhere:  medium    Section 11.1 now describes the trellis gate      Top-level testbench decode runs;
       its enable, parent tree, reset hold-open and test enable.                (behind the decoder's gate, open while a frame   make scan-sim through the decoder's
                                                                                starts or a step runs, held open in reset, SCE   chains
                                                                                from scan_en).
D6     A far leaf sits one buffer level higher than the leaf it       medium    None. The order is tree, unit-gate taps, gate    make clock-report on the final
       left, and the far-leaf pass runs after the group balance, so             drivers, group balance, far leaves, then the     database, switched mean and spread
       it can move a group's arrival after that group was balanced.             always-on branch. The spread is judged on the    at the slow and fast corners
                                                                                finished layout.
D7     The 60 um leaf rule and the 300 um far-register rule looked    medium    Section 11.4 now says that 60 um is the tree     Sign-off electrical, fanout on
       contradictory, and 'where there is room' had no meaning.                 builder's cluster size, that it may leave        clock nets
                                                                                registers far out, and that room means fewer
                                                                                than eight loads on the feed net, else one
                                                                                level up.
D8     A switched root or far leaf buffer placed near the fence       medium    Every clock buffer takes the domain of its       make check-domains (every cell's
       could land on VDD_AON rows.                                              registers (row C4), and the legalizer keeps it   power pin on its own domain's
                                                                                on that domain's rows.                           rails, both domains)
D9     The taps and the far leaves lower the switched mean, which     low       The always-on branch is balanced last in the     make clock-report PD_AON rows at
       leaves a previously tuned always-on branch late against the              clock stage, against the mean of all clk_core    the slow and fast corners; sign-off
       port budgets.                                                            registers at the slow corner.                    port budgets
D10    The spread aim is given at the slow corner only, so hold       low       None. Shift and functional hold are timed at     Sign-off timing, hold in shift and
       between neighbouring scan flops on different branches is not             the fast corner on every path.                   func at the fast corner; make
       bounded by it.                                                                                                            clock-report gives the fast spread
D11    The figure of under 1% for the decoder's gate, which is the    low       The duty of every gate at the workload is read   Gate table of make power-estimate
       reason for no register gates in the decoder, is not shown by             from the gate-level workload run (make power-
       any run.                                                                 estimate).
=====  =============================================================  ========  ===============================================  ===================================

6.2 Leaf repeaters
------------------

Two rules of section 11.4 act on the repaired layout: a repeater for each
register gate far from its leaf driver (run 36), and a repeater for
registers whose clock pin reads over 200 ps at the slow corner (run 37).
They were reviewed by the same method, from the requirements and the
specification only. The cases worked were a repeated gate's enable timing,
scan shift through repeated leaves, VDD_SW power-down and power-up, reset
of one domain with gates closed, the balance and slew aims, the always-on
registers' share of the tree and the repair after the repeaters. Fanout,
domain and rows, branch structure, power sequencing, reset with gates
closed, the gates' test enable, gating setup, equivalence and the mean
insertion delay were found handled as written. The faults are listed
below. Rows E1, E6, E12, E13 and E14 are answered in the wording of the
specification, since the flow already did what the corrected text says.

=====  =============================================================  ========  ===============================================  ===================================
Row    Failing case                                                   Severity  Fix                                              Covered by
=====  =============================================================  ========  ===============================================  ===================================
E1     Both repeater rules act after the repair rounds, and the       high      Section 11.4 now says that the antenna stage     Diodes stage check of run 37 (setup
       specification named no later stage that repairs setup, hold,             extracts again, pads hold at the fast and slow   +0.178, hold +0.043 fast, +0.097
       removal or the gating check.                                             corners in every mode, and stops the flow under  slow); sign-off slack of run 37
                                                                                0.030 ns hold or 0.100 ns setup.
E2     Registers behind a repeated gate are clocked one repeater      high      None in the rule. The antenna stage pads hold    Sign-off slack of run 37, every
       delay later than at repair, which costs hold on paths into               at both corners and checks setup (E1). An        mode at both corners
       the group and setup on paths out of it.                                  arrival-preserving feed was tried in run 36 and
                                                                                cost setup.
E3     A repeated register launches and captures late, and a decoder  high      As E2. The rule reads no slack before it moves   Sign-off slack of run 37; no
       register on the add-compare-select loop has little setup to              a register.                                      trellis register was repeated
       spare.
E4     A repeated gate's clock pin comes later, so its gating hold    medium    None. Gating checks are timed at every gate in   Sign-off slack of run 37 (gating
       at the fast corner shrinks, and the specification bounds                 every mode.                                      checks included)
       neither the delay nor the gate's lead.
E5     Shift hold between a scan flop on an ordinary leaf and one     high      The antenna stage reads shift mode at both       Diodes stage check of run 37 in
       behind a repeater shrinks at the fast corner.                            corners (E1).                                    shift; make scan-sim on run 37's
                                                                                                                                 netlist (zero delay)
E6     Both rules add delay after the group balance, so the spread    high      Section 11.4 now says that the mean and spread   make clock-report on run 37: 751 ps
       grows and the delay-buffer removal does not run again.                   are measured on the finished layout after the    at the slow corner against 300 ps
                                                                                last change to the tree. No balance runs after   (open)
                                                                                the repeaters.
E7     The 200 ps bound at the slow corner stands for 150 ps at the   medium    None in the flow. Reading the typical corner     Sign-off clocks of run 37 at the
       typical corner through one measured ratio, a margin of 3.4               directly would remove the proxy.                 typical corner; the bound itself is
       ps.                                                                                                                       open
E8     The slow-pin rule reads register clock pins only, once, and    medium    None in the flow. Section 11.4 now says the      Sign-off clocks and electrical of
       not the repeaters' own inputs or the layout after the                    slews are read once.                             run 37 (clock-pin slew, kit slew
       repeaters.                                                                                                                limit)
E9     A far-gate repeater placed beside the gate leaves the long     medium    None. The slow-pin rule covers a register left   Sign-off clocks of run 37
       wire on the shared leaf, so the other sinks of that leaf keep            over the bound on such a leaf.
       a slow edge.
E10    The slow-pin rule does not exclude always-on registers, whose  medium    None in the flow. In run 37 only three switched  Sign-off clocks of run 37 (port
       branch is held within 0.15 ns of the mean for the port                   engine registers were over the bound.            registers near the mean); open as a
       budgets.                                                                                                                  limit of the rule
E11    A repeated register at a port is clocked after the mean from   medium    None. No port register was repeated in run 37.   Sign-off clocks of run 37 (port-
       which the port budgets count.                                                                                             register skew)
E12    The order of the two rules was not given. Slews read before    medium    Section 11.4 now gives the order. The stale      Leaves stage log of run 37 (233 ps
       the far-gate repeaters are stale for the sinks those                     reading is a limit of the rule.                  before, 208 ps after the far-gate
       repeaters change.                                                                                                         repeaters, both over the bound)
E13    The repeater cell was not named, so its delay could not be     low       Section 11.4 now names sg13g2_buf_4.             None needed
       derived.
E14    A cell added after routing could end up outside PD_SW while    low       Each repeater takes the domain of the gate or    make check-domains on run 37 (every
       it sits on VDD_SW rows.                                                  register it drives.                              cell's domain and rails)
=====  =============================================================  ========  ===============================================  ===================================

7. The 125 MHz grade
====================

The 125 MHz grade (clk_core at 8.0 ns) changed the clock table, the clock
tree's balance and SRAM rules, the test mode with its capture timing, the
SRAM read margins and the rates of the schedule. The changed specification
was reviewed by the same method, from the requirements and the
specification only. The cases worked were the timing budgets at 8.0 ns
(sample input, register port, crossings, test ports, SRAM reads), the
balance rule with a gate, a far gate and a repeater in one group, the
early SRAM clock, scan capture with the reset bypass, and the stream at
125 MHz. The sample input (about 4.2 ns left to a register at the port),
the register port, the test ports, the Gray pointers, the gating check,
the always-on branch and every figure of the stream at 125 MHz were found
handled as written. The faults are listed below. Runs 38 to 40 were made
before this review, so where a row names one of them it covers the case
only as far as that run went.

=====  =============================================================  ========  ===============================================  ===================================
Row    Failing case                                                   Severity  Fix                                              Covered by
=====  =============================================================  ========  ===============================================  ===================================
F1     A late group takes a tap up to three levels above, and the     high      Section 11.4 now says that the walk passes       Sign-off equivalence with each gate
       text did not stop the walk at a gate. The trellis leaf could             buffers only and stops at a gate, as the flow's  read as an enable (release build);
       move into the decoder's tree and lose its gate.                          walk already did.                                open until then
F2     An SRAM clock pin, and its early tap, could join a leaf of     high      Section 11.4 now limits both to the SRAM's own   As F1
       another gate's branch and lose writes while that gate is                 branch below the same gates, as the flow's
       closed.                                                                  walks through buffers already did.
F3     The balance window of 0.07 ns each side, a clock-stage slew    medium    None yet. The leaves stage's repeaters are read  Clock arrivals on build 41b
       repeater inside a leaf and the leaves stage's repeaters after            on the finished layout.                          (runs/41, section 8): 498 ps, aim
       the balance can together exceed the 300 ps spread aim.                                                                    missed. Both ends are set before
                                                                                                                                 the leaves stage (493 ps): late
                                                                                                                                 trellis leaves and one early engine
                                                                                                                                 group; the leaves stage's repeaters
                                                                                                                                 add 0.15 to 0.19 ns to 13 groups
                                                                                                                                 (open)
F4     A gate fed through a buffer up to 800 um away can get a far-   medium    None yet. The leaves stage lists every repeater  Leaves stage of builds 41a and 41b
       gate repeater again in the leaves stage, and the tap choice              it adds.                                         (runs/41, section 4): 11 of its 13
       counts the feed buffer but not its wire.                                                                                  far-gate repeaters went on gates
                                                                                                                                 that the clock stage already fed
                                                                                                                                 through a feed buffer, the row's
                                                                                                                                 case (open)
F5     The SRAM lead was set at an unstated point of the clock        medium    Section 11.4 now sets it after the last balance  make macro-leads on build 41b
       stage, and the lead is not measured on the finished layout.              round. make macro-leads measures the lead on     (runs/41, section 8): leads 0.063
                                                                                the finished layout.                             to 0.435 ns slow, reads keep 0.343
                                                                                                                                 to 0.822 ns of setup
F6     In test mode the output buffer's shared reset carries each     medium    None yet. An RTL change that gives each side of  Open
       reset input into the other clock domain, where its removal is            the buffer only its own reset in test mode, or
       not timed against that domain's clock.                                   removal timed against both clocks.
F7     The 7.5 ns bound on resets and crossings left no room for      low       The bound is 7.0 ns, derived in section 11.1.    Recovery in shift and capture on
       spread, derate and recovery within the 8.0 ns period, and the                                                             build 41b: +0.258 ns at the diodes
       specification gave no number.                                                                                             check (runs/41, section 5)
F8     Section 4.2 chooses the payload entry four cycles before the   medium    Sections 3.3 and 4.2 now give the RTL's timing:  Read from the RTL only. No bench
       slot and section 14.7 two cycles, and an entry chosen at age             the choice reads the ages two cycles before the  forces a choice at age 126: the
       126 may pass 126 before it starts.                                       slot falls due and three before the engine       model flags such a choice as
                                                                                starts, and a held entry is never erased, so it  timing-dependent and refuses the
                                                                                may start at age 127. Section 14.7 shows that    case
                                                                                no slot waits at 125 MHz, so such a window is
                                                                                still whole.
F9     Symbol and trigger were given as 4,600 cycles, and 14.1 said   low       Sections 2.1, 4.1 and 14.1 now give both grades  make bench-125 (5,000 cycles for 64
       that 230 cycles divide the symbol into 40 slots.                         or point to section 14.7.                        rounds)
F10    The faster clock raises power and static drop, which section   medium    Section 14.7 gives the clock stage's estimate    Sign-off power and IR drop on build
       14.7 did not state.                                                      (34.8 mW) and the drop scaled from release 1.2.  41b with the fixed configuration:
                                                                                                                                 36.5 mW, both pass (runs/41,
                                                                                                                                 section 6)
F11    The hold pad rule needs 0.5 ns of setup slack without naming   low       Section 11.4 now says that the rule takes the    Diodes stage check of the release
       a mode, so a capture hold miss may stop the flow.                        least setup slack of the modes whose hold it     build (open as a rule)
                                                                                pads. A pad for a miss in capture alone is
                                                                                judged on capture's setup, and the check after
                                                                                the pads stops the flow if it costs func setup;
                                                                                the rule does not yet read every mode.
F12    pwr_good has no budget in capture, and the text does not say   low       Section 12 now says that pwr_good keeps the 7.0  Sign-off slack in capture (release
       whether test mode or the power-loss flag wins at the clamps.             ns bound in capture and that test mode wins: it  build); no bench drives pwr_good in
                                                                                holds the power-loss flag clear and the clamps   test mode
                                                                                open, as the RTL does.
F13    Section 11.1 left the gate's own delay out of the gate's       low       Section 14.3 now says the 8.0 ns column is       None needed
       lead, section 14.3 mixed a computed and a measured column,               measured with wires, the file names are gone,
       and sections 11.4 and 14.3 named files.                                  and section 11.1 counts the gate's own delay in
                                                                                its lead.
=====  =============================================================  ========  ===============================================  ===================================
