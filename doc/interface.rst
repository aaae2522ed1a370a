.. ===========================================================================
.. interface.rst : Haugesund-DEMOD ports, registers and protocols
.. ===========================================================================

=======================================
Haugesund-DEMOD interface specification
=======================================

1. Ports
========

The block has the ports listed below. Inputs are driven by the equivalent of
an sg13g2_buf_4 and outputs see 20 fF. Budgets count from the mean clock
arrival at the port registers.

==================  ====  =====  =========  =========  ================================================
Port                Dir   Bits   Clock      Budget     Function
==================  ====  =====  =========  =========  ================================================
clk_core            in    1      -          -          datapath clock, 125 MHz (115 MHz in release 1.2)
clk_host            in    1      -          -          host clock, 50 MHz
rst_core_n          in    1      async      -          clk_core domain reset, active low
rst_host_n          in    1      async      -          clk_host domain reset, active low
smp_valid           in    1      clk_core   3.1 ns     sample valid
smp_i               in    12     clk_core   3.1 ns     in-phase sample, two's complement
smp_q               in    12     clk_core   3.1 ns     quadrature sample, two's complement
smp_chan            in    5      clk_core   3.1 ns     channel number, 0 to 27
reg_req             in    1      clk_host   10 ns      register request
reg_we              in    1      clk_host   10 ns      1 write, 0 read
reg_addr            in    10     clk_host   10 ns      word address
reg_wdata           in    32     clk_host   10 ns      write data
reg_ack             out   1      clk_host   10 ns      register acknowledge
reg_rdata           out   32     clk_host   10 ns      read data, valid while reg_ack is 1
reg_irq             out   1      clk_host   10 ns      interrupt, active high
pwr_en              out   1      clk_host   10 ns      VDD_SW regulator enable
pwr_good            in    1      async      -          VDD_SW good from the regulator
test_mode           in    1      static     -          1 in scan test
scan_en             in    1      shift      20 ns      scan shift enable
scan_in             in    10     shift      20 ns      scan chain inputs
scan_out            out   10     shift      20 ns      scan chain outputs
==================  ====  =====  =========  =========  ================================================

test_mode and scan_en are 0 in functional use, and scan_out[7:0] then read 0.

2. Sample port
==============

A sample is taken on every clk_core edge at which smp_valid is 1. Rounds,
channel order and the sample index are given in the design specification,
section 3. The port takes no sample while the switched domain is off, in
reset, or before the first channel 0 sample after the datapath starts on
CTRL.RUN (design specification, section 10). Such samples are lost, and
only those with a channel number of 28 or more are counted. A channel
number of 28 or more is dropped and counted in BADCHAN whenever the
datapath runs on CTRL.RUN, also before the first channel 0 sample. A
channel out of order is stored and counted in SEQERR.

3. Register port
================

3.1 Protocol
------------

The port is a four-phase handshake on clk_host.

1. The host sets reg_req with reg_we, reg_addr and reg_wdata, and holds them
   until it sees reg_ack.
2. The block performs the access and sets reg_ack, with reg_rdata for a read.
   reg_ack stays set until reg_req falls.
3. The host clears reg_req.
4. The block clears reg_ack in the next cycle. A new request starts only after
   reg_ack is low.

While rst_host_n is asserted or its synchronizer has not released, reg_ack
stays low and the request waits. Every access to an address not listed reads
0 and ignores writes, and is acknowledged. An access is acknowledged within
four cycles, except a status read (section 3.3) and a buffer read while the
read side is in reset (section 3.4).

3.2 Register map
----------------

Addresses are word addresses. Reset values apply after rst_host_n.

=======  ============  ======  =========  =============================================================
Addr     Name          Access  Reset      Fields
=======  ============  ======  =========  =============================================================
0x000    ID            RO      48440001h  block identifier
0x001    CTRL          RW      0          [0] RUN: search and decoding run
0x002    PWR_CTRL      RW      0          [0] ON: requested state of VDD_SW
0x003    PWR_STATUS    RO      00000030h  [2:0] state, [3] pwr_good (synchronized), [4] clamps closed,
                                          [5] switched reset asserted, [6] power-loss flag,
                                          [7] power-up time-out, [8] power-down idle time-out,
                                          [9] pwr_good fall time-out
0x004    IRQ_STATUS    RW1C    0          [0] DATA (level, OUT_LEVEL > 0, not cleared by writes),
                                          [1] PWR_LOST, [2] PWR_TIMEOUT, [3] OUT_DROP, [4] PWR_DONE
0x005    IRQ_ENABLE    RW      0          [4:0] enables of the IRQ_STATUS bits
0x006    DETECT_THR    RW      2048       [16:0] preamble peak threshold (magnitude units)
0x007    SOFT_SHIFT    RW      7          [3:0] right shift of soft-bit and frequency-offset values
0x008    OUT_LEVEL     RO      0          [8:0] committed words ready to read
0x009    OUT_DATA      RO      0          [15:0] next word, [16] valid. A read with valid 1 removes it.
0x00A    OUT_DROPS     RO      0          [15:0] frames dropped for lack of buffer space, wrapping,
                                          cleared by rst_host_n only
0x010    BADCHAN       RO      0          [15:0] samples dropped for channel 28 or more
0x011    SYNC          RO      0          [15:0] sync events sent to the matcher
0x012    HDRFAIL       RO      0          [15:0] invalid headers
0x013    CTXDROP       RO      0          [15:0] contexts dropped (no free context or full table)
0x014    WINDROP       RO      0          [15:0] windows erased after their deadline
0x015    FRAMEDROP     RO      0          [15:0] valid headers without a free soft slot
0x016    CRCFAIL       RO      0          [15:0] decoded frames with a bad CRC
0x017    FRAMEOK       RO      0          [15:0] decoded frames with a good CRC
0x018    SPECSIG       RO      0          [31:0] spectrum signature
0x019    SOFTSIG       RO      0          [31:0] soft-bit signature
0x01A    PERFSPEC      RO      0          [15:0] longest spectrum interval of one busy engine, cycles
                                          (section 3.6)
0x01B    PERFVISIT     RO      0          [15:0] longest search revisit of one channel, cycles
                                          (section 3.6)
0x01C    SEQERR        RO      0          [15:0] samples with a channel out of order
=======  ============  ======  =========  =============================================================

reg_irq is the OR of the IRQ_STATUS bits enabled in IRQ_ENABLE, registered
once on clk_host.

The power states in PWR_STATUS are coded as follows.

=====  ==========  ==============================================================
Code   State       Meaning
=====  ==========  ==============================================================
0      OFF         pwr_en low, clamps closed, switched reset asserted, gate closed
1      UP_GOOD     pwr_en high, waiting for pwr_good
2      UP_RESET    gate open, switched reset held for 8 cycles
3      UP_SETTLE   switched reset released, 4 cycles before the clamps open
4      ON          clamps open, datapath running
5      DOWN_IDLE   waiting for the datapath idle flag
6      DOWN_CLAMP  clamps closed, waiting for the clk_core copy
7      DOWN_LOW    switched reset asserted, gate closed, pwr_en low, waiting for pwr_good low
=====  ==========  ==============================================================

The time-out flags of PWR_STATUS stay set until the next write of PWR_CTRL.
The power-loss flag stays set until the first write of PWR_CTRL after the
controller has reached OFF and cleared its own flag. PWR_DONE is raised on
reaching ON and on every arrival in OFF from DOWN_LOW, after a loss too.
The controller follows PWR_CTRL.ON whenever it is in OFF, so after a loss or a time-out the host
clears ON to stay off. The host clears CTRL.RUN before it clears ON;
otherwise the datapath never becomes idle and power-down waits for the idle
time-out.

3.3 Status registers
--------------------

Addresses 0x010 to 0x01C are held in the switched domain and fetched through
the status handshake of the design specification, section 10, in at most 16
clk_host cycles. While the clamps are closed or the switched reset is
asserted, they read 0 at once without a fetch, and a fetch under way when
either happens ends at once with 0. These counters wrap at 2^16 and clear
with the switched reset.

3.4 Output buffer reads
-----------------------

Frames are stored in the order they were decoded (design specification,
section 8.5 gives the words). Only words of committed frames are readable,
and a frame becomes readable in full within 22 clk_core cycles plus three
clk_host cycles of its last word, because the published pointer moves one
word a clk_core cycle. OUT_LEVEL counts the readable words. OUT_DATA is
acknowledged four clk_host cycles after the request is seen. A read of OUT_DATA with OUT_LEVEL at 0 returns
valid 0 and removes nothing. While the read side of the buffer is in reset, a
read of OUT_DATA or OUT_LEVEL is not acknowledged until the read side is
released, and then returns the emptied buffer's values.

3.5 Requests that meet
----------------------

The table gives the outcome wherever two requests can meet on one address or
resource.

=====================================================  ====================================================
Case                                                   Outcome
=====================================================  ====================================================
Event sets an IRQ_STATUS bit in the cycle a write      The bit stays set; the event is not lost
clears it
DETECT_THR or SOFT_SHIFT written while CTRL.RUN is 1   Write ignored, acknowledged
PWR_CTRL.ON changed while a sequence runs              The running sequence completes, then the
                                                       controller follows the new value
PWR_CTRL.ON set while the power-loss flag is set       Power-up waits until the controller reaches OFF
pwr_good falls during power-up, after it was seen      Treated as a loss: clamps at once, then power-down
pwr_good falls in DOWN_IDLE (clamps still open)        Treated as a loss
pwr_good falls in DOWN_CLAMP or DOWN_LOW               No error; the sequence continues
OUT_DATA read in the cycle a frame is committed        The read sees the level before the commit; the new
                                                       words are visible from the next read
A good frame does not fit in the buffer                The whole frame is dropped, OUT_DROPS counts, OUT_DROP
                                                       interrupt
Clamps close while a frame is being written            The unfinished frame is dropped without a count;
                                                       committed frames stay
rst_core_n or rst_host_n alone                         Buffer emptied on both sides (design
                                                       specification, section 11.2)
Status read while the switched domain is off or in     Reads 0 at once
reset
CTRL.RUN cleared with frames in progress               Contexts and unfinished frames are dropped; frames
                                                       already in the decoder queue are decoded and stored
Sample with smp_valid while the datapath is off        Ignored
=====================================================  ====================================================

3.6 Performance monitors
------------------------

PERFSPEC is the longest interval, in clk_core cycles, between two successive
last spectrum beats of one engine, counted when the engine's second window
started within 287 cycles of its first (an engine's slot period of 230
cycles and half a slot of 115), that is in the engine's next slot. PERFVISIT is the longest interval between the starts of
two successive search windows of one channel. It saturates at 8191, which it
also reads after a search slot was abandoned by an early symbol trigger.
Intervals that span a time with CTRL.RUN at 0 are not counted.

4. Power port
=============

pwr_en is a registered clk_host output. pwr_good is asynchronous, synchronized
by two clk_host flops for the sequencer, and drives the power-loss flag
directly, so a fall of any length during ON closes the clamps and starts a
power-down (design specification, section 11.3).

5. Test port
============

With test_mode at 1 the power controller holds pwr_en at 1, the switched
clock gate open, the switched reset released and the clamps open, and every
reset synchronizer passes its reset pin through. scan_en enables every clock
gate and selects the scan path of every scan flop. Chains 0 to 7 cover the
switched domain on clk_core, chain 8 the always-on clk_core flops and chain 9
the clk_host flops.
