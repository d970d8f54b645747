..
   ==========================================================================
   interface.rst : Moulins-AME ports, packing, registers and ordering
   ==========================================================================

=====================================
Moulins-AME interface specification
=====================================

1. Overview
===========

Moulins-AME (block ``ame``) has four streaming ports on the compute clock
``clk`` and one AHB-Lite register port on the fabric clock ``hclk``. The two
clocks are asynchronous. Every streaming port uses valid/ready, and a
transfer happens on a rising edge of ``clk`` where both are high. Valid and
data must be held until the transfer happens, except around a compute
reset (section 8.1). Ready may be low for any number of cycles, and a
source must not wait for ready before it asserts valid.

This document gives what is seen at the ports and registers. The function
that produces each result is defined in the specification (Moulins-AME
design specification, section 2).

2. Ports
========

The ports are listed by interface in the following table. Widths are in
bits, and directions are seen from the block.

===================  =====  ===  =====  ============================================
Port                 Width  Dir  Clock  Description
===================  =====  ===  =====  ============================================
``clk``              1      in   --     compute clock, 1.188 GHz
``rst_n``            1      in   async  compute domain reset, active low
``ref_valid``        1      in   clk    reference word valid
``ref_ready``        1      out  clk    reference word accepted
``ref_addr``         10     in   clk    ``[9:3]`` window row 0 to 71, ``[2:0]`` word 0 to 5
``ref_last``         1      in   clk    last word of a window
``ref_data``         128    in   clk    12 samples, sample k at ``[10k+9:10k]``
``src_valid``        1      in   clk    source word valid
``src_ready``        1      out  clk    source word accepted
``src_last``         1      in   clk    last word of a source CU
``src_data``         40     in   clk    4 samples, sample k at ``[10k+9:10k]``
``job_valid``        1      in   clk    job descriptor valid
``job_ready``        1      out  clk    job descriptor accepted
``job_data``         281    in   clk    job descriptor (section 3)
``res_valid``        1      out  clk    result valid
``res_ready``        1      in   clk    result accepted
``res_data``         144    out  clk    result (section 4)
``hclk``             1      in   --     fabric clock, 500 MHz
``hresetn``          1      in   async  fabric domain reset, active low
``hsel``             1      in   hclk   slave select
``haddr``            12     in   hclk   byte address
``htrans``           2      in   hclk   transfer type
``hwrite``           1      in   hclk   write
``hsize``            3      in   hclk   transfer size
``hwdata``           32     in   hclk   write data
``hready``           1      in   hclk   bus ready (previous transfer done)
``hreadyout``        1      out  hclk   slave ready
``hresp``            1      out  hclk   0 OKAY, 1 ERROR
``hrdata``           32     out  hclk   read data
``scan_en``          1      in   --     scan shift enable, 0 in functional mode
``scan_in``          16     in   --     scan chain inputs
``scan_out``         16     out  --     scan chain outputs
===================  =====  ===  =====  ============================================

The RTL holds ``scan_out`` at 0 and leaves ``scan_in`` unread. The netlist
after scan insertion connects both to the 16 chains (specification,
section 8). ``scan_en`` must be 0 in functional mode.

3. Job descriptor
=================

A job descriptor is taken when ``job_valid`` and ``job_ready`` are both high.
Its fields are packed into ``job_data`` as follows. Motion vectors are
two's complement in 1/16 sample, component x first.

==========  =========  ===================================================
Field       Bits       Meaning
==========  =========  ===================================================
tag         [7:0]      returned unchanged in the result
wcode       [9:8]      CU width: 0 = 8, 1 = 16, 2 = 32, 3 reserved
hcode       [11:10]    CU height: 0 = 8, 1 = 16, 2 = 32, 3 reserved
model       [12]       0 = 4-parameter (two CPMVs), 1 = 6-parameter (three)
pos_x       [27:13]    signed column of the CU's top-left sample, relative to window column 0
pos_y       [42:28]    signed row of the CU's top-left sample, relative to window row 0
steps       [48:43]    number of refinement steps, 1 to 63
lambda      [64:49]    unsigned Lagrange multiplier, Q16
cpmv0       [100:65]   top-left CPMV, x at [82:65], y at [100:83]
cpmv1       [136:101]  top-right CPMV, x at [118:101], y at [136:119]
cpmv2       [172:137]  bottom-left CPMV, x at [154:137], y at [172:155]
pred0       [208:173]  predictor of cpmv0, x at [190:173], y at [208:191]
pred1       [244:209]  predictor of cpmv1, x at [226:209], y at [244:227]
pred2       [280:245]  predictor of cpmv2, x at [262:245], y at [280:263]
==========  =========  ===================================================

A descriptor is illegal when ``steps`` is 0 or ``wcode`` or ``hcode`` is 3.
The CU position may place the CU partly or wholly outside the window.
Samples that fall outside the window are taken from its nearest edge, and
the result's clamp flag reports it. With the 4-parameter model, ``cpmv2``
and ``pred2`` are not used and ``cpmv2`` is returned unchanged.

4. Result
=========

One result is given for every descriptor, in the order in which the
descriptors were taken. A result is given when it is taken on the result
port. The result fields are packed into ``res_data`` as follows.

==========  =========  ===================================================
Field       Bits       Meaning
==========  =========  ===================================================
tag         [7:0]      the descriptor's tag
cpmv0       [43:8]     refined top-left CPMV, x at [25:8], y at [43:26]
cpmv1       [79:44]    refined top-right CPMV, x at [61:44], y at [79:62]
cpmv2       [115:80]   refined bottom-left CPMV, x at [97:80], y at [115:98]
cost        [139:116]  cost of the last step's winner
illegal     [140]      the descriptor was illegal
clamp       [141]      a reference sample position of the job lay outside the window
--          [143:142]  0
==========  =========  ===================================================

For an illegal descriptor the result carries the input CPMVs, a cost of 0,
``illegal`` = 1 and ``clamp`` = 0.

5. Reference and source loading
===============================

5.1 Window store
----------------

The window store holds one 72 x 72 sample reference window. Each row is
six words of 12 samples. A word is written to row ``ref_addr[9:3]`` and
word ``ref_addr[2:0]``. A word with a row above 71 or a word index above 5
is accepted and discarded. Words may come in any order, and a word written
twice keeps its last value. The word that carries ``ref_last`` is written,
or discarded if out of range, and closes the window. Words of a window
that are never sent keep whatever the store held before.

``ref_ready`` is high only when all of the following hold:

- the compute domain is out of reset;
- the window store is open, which means that no closed window is waiting
  for or being used by a job;
- the stall is low (specification, section 6).

The store closes in the cycle after the ``ref_last`` word is taken, so
``ref_ready`` is low from that cycle. It opens again once the job that owns
the window has made its last reference read (section 5.3).

5.2 Source store
----------------

The source store holds one CU of up to 32 x 32 samples, one 4-sample row
segment a word, in raster order. Words are written to addresses 0, 1, 2
and on, in the order in which they are taken. The word that carries
``src_last`` closes the store. A CU of width w and height h is sent as at
least w x h / 4 words, and the job reads the first w x h / 4. Words past
256 are discarded. ``src_ready`` follows the same rules as ``ref_ready``.

5.3 Pairing of jobs, windows and sources
----------------------------------------

The k-th job taken after reset uses the k-th window and the k-th source CU
closed after reset. A job starts when it has been taken and both stores are
closed and fully written. Windows and sources can arrive before or after
their descriptor. An illegal job also waits for its window and source, then
frees both without reading them, and answers in order.

The window store is freed after the last reference read of the job's last
step, and the source store after the last source read. The next window and
source can then load while the job's last costs are still being formed and
while its result waits in the result queue.

Descriptors are taken only while ``CTRL.ENABLE`` is 1 in the compute
domain's copy, the compute domain is out of reset, the stall is low and no
other job is waiting for its stores or running, so the block holds one job
at a time. A job runs until its result enters the result queue, so
``job_ready`` can rise in that cycle.

6. Result queue and stall
=========================

Results enter a 2-entry queue in the compute domain. ``res_valid`` is high
while the queue holds a result, and ``res_data`` shows the oldest one.
While the queue is full, the block stalls: every pipeline register and
macro enable holds, and ``ref_ready``, ``src_ready`` and ``job_ready`` are
low. The stall starts in the cycle after the queue becomes full and ends
in the cycle after a result is taken from a full queue. No result is lost,
and no word or descriptor is taken into a frozen register.

7. Register port
================

7.1 Protocol
------------

The register port is an AHB-Lite slave with 32-bit registers. It accepts
single transfers and bursts, each beat taken as a single transfer. IDLE and
BUSY transfers get a zero-wait OKAY. A NONSEQ or SEQ transfer to a mapped
register with ``hsize`` = 2 and ``haddr[1:0]`` = 0 completes with no wait
state and an OKAY response, unless it is a write to a read-only register
(ID, JOBS, STEPS, BUSY_CYCLES or STALL_CYCLES). Any other NONSEQ or SEQ
transfer, such a write included, gets the two-cycle ERROR response and has
no effect. Reads of every register are unchanged by this rule. CTRL is
read-write, and a write to STATUS completes with OKAY and clears the W1C
bits whose write data bit is 1.

7.2 Register map
----------------

The registers are listed in the following table. Unlisted offsets from
0x000 to 0xFFF give an ERROR response.

======  ============  ======  ==========  ========================================
Offset  Name          Access  Reset       Contents
======  ============  ======  ==========  ========================================
0x000   ID            RO      see below   0x414D451 followed by LANES in bits [3:0]
0x004   CTRL          RW      0x0         [0] ENABLE: job intake enabled
0x008   STATUS        RO/W1C  0x0         status bits, see below
0x010   JOBS          RO      0x0         results given (section 4) since the compute reset
0x014   STEPS         RO      0x0         refinement steps run
0x018   BUSY_CYCLES   RO      0x0         ``clk`` cycles with a job in the block
0x01C   STALL_CYCLES  RO      0x0         ``clk`` cycles with the stall high
======  ============  ======  ==========  ========================================

The status bits are given in the following table.

=====  =============  ======  ==================================================
Bit    Name           Access  Meaning
=====  =============  ======  ==================================================
0      BUSY           RO      a job is in the block
1      CLK_RESET      RO      the compute domain is in reset
3:2    QUEUE_LEVEL    RO      results in the result queue, 0 to 2
4      WINDOW_FULL    RO      the window store is closed
5      SOURCE_FULL    RO      the source store is closed
6      ENABLED        RO      the compute domain's copy of CTRL.ENABLE
7      BUS_ERROR      W1C     the register port gave an ERROR response
8      ILLEGAL_SEEN   W1C     the result of an illegal descriptor has been given
9      CLAMP_SEEN     W1C     a result with the clamp flag has been given
=====  =============  ======  ==================================================

A job is in the block from its descriptor's transfer until its result
enters the result queue, and BUSY_CYCLES counts those ``clk`` cycles. A
result that a compute reset discards before it is given sets neither
ILLEGAL_SEEN nor CLAMP_SEEN. CTRL bits [31:1] and STATUS bits [31:10] read
as 0 and ignore writes.

The counters are 32 bits wide and wrap. All bits other than CLK_RESET,
BUS_ERROR, ILLEGAL_SEEN and CLAMP_SEEN, and the four counters, come from
the compute domain through the crossing (section 7.3). While the compute
domain is in reset, they read as 0 with an OKAY response. The register
port sees the compute reset through a synchronizer on ``hclk``, so
CLK_RESET and these fields follow the compute domain's entry into reset
and its exit up to three ``hclk`` cycles late, and a read in that window
returns either value.

BUS_ERROR lives in the fabric domain and resets to 0 with it. It is set at
the end of the first cycle of every ERROR response, whatever the cause, so
every later read sees it set. A write
to STATUS with bit 7 set clears it. Where a set and a clear fall in the
same cycle, the bit stays set, so that no error is lost. The fabric reset
also clears it, and a reset of the compute domain alone does not.

7.3 Crossing between the domains
--------------------------------

A four-phase request and acknowledge handshake runs continuously between
the domains. Each round trip carries the whole CTRL value to the compute
domain and a snapshot of the status bits, the counters and the error
events back. A round trip takes at most eight ``hclk`` cycles (16 ns). As a
result:

- a CTRL write takes effect in the compute domain within two round trips
  (32 ns);
- outside the first round trip after a fabric reset (section 8.2), a
  register read returns a value that is at most two round trips (32 ns)
  old;
- ILLEGAL_SEEN and CLAMP_SEEN are set within two round trips (32 ns) of
  the transfer of the result that sets them.

Each error event is reported once, so clearing a sticky bit never loses an
event that has not yet been reported. Where an event and a clear of its bit
fall in the same cycle, the bit stays set.

8. Resets
=========

8.1 Compute reset ``rst_n``
---------------------------

``rst_n`` must be held low for at least 16 ``clk`` cycles, with both clocks
running. The compute domain's registers are reset synchronously, two
``clk`` cycles after ``rst_n`` falls, and they leave reset two cycles after
it rises. A reset of the compute domain alone:

- discards the job in progress, the waiting descriptor and both queued
  results, and empties and opens both stores (the macros keep their data);
- holds ``ref_ready``, ``src_ready`` and ``job_ready`` low and ``res_valid``
  low from two cycles after ``rst_n`` falls until two cycles after it
  rises;
- clears the counters and the compute copy of CTRL, which takes the fabric
  domain's value with the first round trip after the reset, so a CTRL
  value written during the reset, or just before it, is the one it takes;
- keeps the error events of results given before it, which are still
  reported (section 7.3). An event whose two round trips are cut by the
  reset sets its bit within two round trips (32 ns) after the compute
  domain leaves reset.

A source may drop valid from the fall of ``rst_n`` until the compute
domain leaves reset. A transfer not taken before the reset must be offered
again after it. The first job, window and source after the reset pair up
as the first after any reset.

8.2 Fabric reset ``hresetn``
----------------------------

``hresetn`` must be held low for at least 8 ``hclk`` cycles, with both
clocks running. The fabric domain's registers are reset synchronously, two
``hclk`` cycles after ``hresetn`` falls, and leave reset two cycles after it
rises. While the fabric domain is in reset, ``hreadyout`` is high and
``hresp`` is OKAY, and the bus is ignored, except in the data phase of a
transfer captured as the reset ends (below). Masters drive IDLE while
``hresetn`` is low, as AHB-Lite requires.

A transfer whose address phase falls after ``hresetn`` rises and before
the fabric domain leaves reset is captured and held in its data phase, with
``hreadyout`` low, until the fabric domain leaves reset. It then completes
as in section 7.1.

A reset of the fabric domain alone clears CTRL, so job intake stops in the
compute domain with the first round trip after the fabric domain leaves
reset. Jobs in progress finish and their results are given. It also
clears BUS_ERROR, ILLEGAL_SEEN and CLAMP_SEEN, and drops the error events
of results given before ``hresetn`` rises or in the two ``clk`` cycles
after it, whether or not they had been reported. The counters, which live
in the compute domain, keep their values.

The fabric's copy of the snapshot keeps its value through the fabric
reset, however long it lasts, unless a compute reset falls in it, which
clears the copy. During the first round trip after the fabric domain
leaves reset, the STATUS bits from the compute domain and the counters
read that copy.

9. Ordering where requests meet
===============================

The places where two requests can meet on one store, register or port,
and the outcome of each, are listed in the following table.

==============================================  ==============================================================
Meeting                                         Outcome
==============================================  ==============================================================
window word for job k+1 against reads of job k  cannot meet: the store is closed from the cycle after ``ref_last`` until the last read
source word for job k+1 against reads of job k  cannot meet, for the same reason
descriptor before its window or source          the job waits, holding ``job_ready`` low for later descriptors
window or source before its descriptor          the store stays closed until its job frees it
illegal descriptor                              waits for its window and source, frees both unread, answers in order
result queue full                               stall; loads and descriptors wait, no word is lost
two results ready in consecutive cycles         both enter the queue; the stall cannot admit a third
register read against a counter update          the read returns the last snapshot, at most two round trips old except in the first round trip after a fabric reset
CTRL write against a job offered at once        order free: the job is taken under the old or the new value
W1C of a sticky bit against a new event         the event sets the bit after the clear, since events are reported once
W1C of BUS_ERROR against an ERROR response      the bit stays set
write to a read-only register                   ERROR response, and the register keeps its value
``rst_n`` in mid-transfer on any stream         the transfer in that cycle is not taken if reset has reached the domain, else it is taken and then discarded
``hresetn`` in mid-transfer on AHB-Lite         the transfer is dropped, and the master must restart after reset
both resets together                            as each alone; the order in which they end is free
==============================================  ==============================================================
