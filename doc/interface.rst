Rotor engine interface
======================

This document gives what you see at the ports and registers of both levels.
The numerics behind the data words are in the specification.

Top-level ports
---------------

All ports of ``rotor_engine``. Directions are seen from the engine. A
transfer on a valid/ready pair happens at a rising edge of its clock where
both are high.

====================  ====  =====  ==========  ======  ===========================================
port                  dir   width  clock       edge    meaning
====================  ====  =====  ==========  ======  ===========================================
``clk``               in    1                  south   main clock, 75 MHz
``rst_n``             in    1      async       south   main reset, active low
``host_clk``          in    1                  north   host clock, 62.5 MHz
``host_rst_n``        in    1      async       north   host reset, active low
``host_in_valid``     in    1      host_clk    north   word to the engine is valid
``host_in_data``      in    32     host_clk    north   word to the engine
``host_in_ready``     out   1      host_clk    north   engine takes the word
``host_out_valid``    out   1      host_clk    north   reply word is valid
``host_out_data``     out   32     host_clk    north   reply word
``host_out_ready``    in    1      host_clk    north   host takes the reply word
``dac_valid``         out   1      clk         east    DAC word valid, one cycle a step
``dac_data``          out   64     clk         east    phase currents, speed and torque
``gate_in``           in    6      none        south   gate signals, straight to the macro
``scan_en``           in    1      clk         south   scan shift enable
``scan_mode``         in    1      static      south   test mode, bypasses the reset synchronizers
``scan_in``           in    12     clk         south   scan chain inputs
``scan_out``          out   12     clk         south   scan chain outputs
``VDD``, ``VSS``      pwr                      met5    core supply
``VDDA``, ``VSSA``    pwr                      south   macro analog supply only
====================  ====  =====  ==========  ======  ===========================================

The host may lower ``host_in_valid`` before its word is taken.

Scan chains by bit: bits 2q and 2q+1 are the two chains of ``u_bar_group``\ q,
bits 8 to 10 the top's ``clk`` chains and bit 11 its ``host_clk`` chain.
``host_in_ready`` and ``host_out_valid`` are low while either domain is in
reset. ``dac_valid`` is low during and after a main reset until the first
step's DAC word.

DAC word
~~~~~~~~

===========  =======  ====================================
bits         field    scale
===========  =======  ====================================
[63:48]      ia       phase a current, 2^-12 per-unit
[47:32]      ib       phase b current, 2^-12 per-unit
[31:16]      speed    electrical speed, 2^-12 per-unit
[15:0]       torque   air-gap torque, 2^-12 per-unit
===========  =======  ====================================

Partition ports
---------------

All ports of ``bar_group`` lie on its west edge and are clocked by ``clk``.

===================  ====  =====  ========================================================
port                 dir   width  meaning
===================  ====  =====  ========================================================
``clk``              in    1      main clock
``rst_n``            in    1      synchronized main reset, active low
``step_start``       in    1      one-cycle pulse, starts a step
``coupling_valid``   in    1      coupling word valid
``coupling_data``    in    32     ``{m_alpha[15:0], m_beta[15:0]}``, seven a step, bar 0 first
``stator_valid``     in    1      stator word valid, once a step
``stator_current``   in    48     ``{i_alpha[23:0], i_beta[23:0]}``
``flux_valid``       out   1      one-cycle pulse, the step is done
``flux_data``        out   64     ``{psi_alpha[31:0], psi_beta[31:0]}``, held until the next pulse
``factor_valid``     in    1      factor write strobe
``factor_addr``      in    7      factor address
``factor_data``      in    18     factor word
``scan_en``          in    1      scan shift enable
``scan_mode``        in    1      test mode
``scan_in``          in    2      scan chain inputs
``scan_out``         out   2      scan chain outputs
===================  ====  =====  ========================================================

The coupling and stator words of step n arrive after its ``step_start`` and
before the step's phase D needs them. If they arrive later, the sweep waits.
A ``step_start`` while a step is in progress is ignored. One in the
``flux_valid`` cycle starts the next step. Factor writes are
taken only while no step is in progress. The top never sends one otherwise.

Factor addresses for segment k are 16k + i. A 2x2 block is stored row by
row (M[0][0], M[0][1], M[1][0], M[1][1]).

==============  ==================
address         factor
==============  ==================
16k + 0 to 3    ``B_k``
16k + 4 to 7    ``A_k``
16k + 8 to 11   ``NL_k``
16k + 12 to 15  ``NU_k``
16S, 16S + 1    ``C[0]``, ``C[1]``
==============  ==================

Writes to the zero positions (A and NU of segment S-1, NL of segment 0) and
to other addresses are ignored.

Gate-capture macro
------------------

``gate_capture`` is a 300 x 400 um black box that timestamps the six gate
signals. All its digital pins are on ``clk``.

==================  ===  =====  ===========================================================
pin                 dir  width  meaning
==================  ===  =====  ===========================================================
``clk``             in   1      main clock
``gate_in``         in   6      bit 2p is the upper gate and 2p+1 the lower gate of phase p
``control``         in   16     ``[15]`` arm, ``[14:0]`` window length W in cycles
``timestamp``       out  64     result of the last window
``VDD``, ``VSS``    pwr         digital supply, 3 mA
``VDDA``, ``VSSA``  pwr         analog supply, south edge
==================  ===  =====  ===========================================================

While arm is low the macro's counters are held at zero. At the first edge
where arm is high a window of W cycles starts, and windows then follow each
other without a gap. At every edge of a window the macro adds one to
``on_p`` for each phase whose upper gate is high. At the window's last edge
it copies the result to ``timestamp`` and starts the next window.

============  ===============================================================
bits          field
============  ===============================================================
[15:0]        ``on_a``
[31:16]       ``on_b``
[47:32]       ``on_c``
[53:48]       ``gate_in`` at the window's last edge
[56:54]       shoot-through seen in the window, by phase (both gates high)
[63:57]       window count, modulo 128
============  ===============================================================

At the slow corner the clock-to-output is 8.7 ns and the setup time 8.7 ns,
65% of the period each. The typical and fast views give a minimum
clock-to-output and hold time, as the Liberty files state.

The top arms the macro from the edge that starts a run's first step until
a STOP, and sets W from ``GATE_RANGE``. The macro's windows are aligned with
the steps, so the timestamp word latched at a step start counts the gates of
the W cycles before the step-start cycle.

Packets
-------

A packet is a header word, ``length`` payload words and a checksum word. The
checksum makes the 32-bit sum of all words of the packet, modulo 2^32, zero.

Header word:

=========  ==========================================
bits       field
=========  ==========================================
[31:24]    sync code, 0xA5 for a request
[23:20]    type
[19:16]    target
[15:8]     length, 0 to 64
[7:0]      tag, returned in the reply
=========  ==========================================

A word whose top byte is not 0xA5, outside a packet, is discarded without a
reply. A header with a length above 64 is answered at once with status
LENGTH, and the parser looks for the next header.

====  ===============  ========  =========================================  ===============
type  name             target    payload                                    when
====  ===============  ========  =========================================  ===============
0x1   WRITE_TABLE      0 to 5    start address, then 1 to 63 data words     idle only
0x2   WRITE_FACTORS    0 to 3,   start address, then 1 to 63 factor words   idle only
                       15 = all
0x3   WRITE_PARAMS     0         start address, then 1 to 63 values         any time
0x4   RUN              0         none                                       any time
0x5   STOP             0         none                                       any time
0x6   READ             0 to 9    start address, count (1 to 64)             any time
0x8   WRITE_STATE      9         start address (6 or 7), then 1 to 63       idle only
                                 values
====  ===============  ========  =========================================  ===============

Table targets 0 to 3 are the coupling RAMs of quadrants 0 to 3 (512 words),
4 the saturation RAM and 5 the slotting RAM (256 words each). A table word is
written whole. A factor word takes bits [17:0] of the payload word, a
parameter bits [17:0] and a state word all 32 bits. A factor target holds
66 words (16 S + 2).

Read targets:

======  ======================  ===================================================
target  words                   contents
======  ======================  ===================================================
0 to 5  the table's depth       the table RAM, through its port 0
7       17                      active run-time parameters, sign-extended,
                                ``GATE_RANGE`` and ``STEP_PERIOD`` as their
                                used bits
8       4                       status words
9       8                       engine state
======  ======================  ===================================================

The words of a READ are read one by one as the reply is sent, not as one
snapshot.

Replies
~~~~~~~

A reply has the same layout as a request, with the sync code 0x5A, the
request's type and tag, a status code in bits [19:16] and the reply's own
length. Only a successful READ carries payload words.

======  =========  ======================================================
status  name       cause
======  =========  ======================================================
0       OK         executed
1       CHECKSUM   the sum of the packet was not zero
2       LENGTH     length above 64, or wrong for the type, or a READ count
                   of 0 or above 64
3       ADDRESS    unknown type or target, an address beyond the depth, or
                   a WRITE_STATE that starts below address 6. A write that
                   runs beyond the depth writes none of its words.
4       TIMEOUT    no word for 1,024 clk cycles inside a packet, unless the
                   words received already show LENGTH or ADDRESS, which is
                   then reported
5       BUSY       a write that needs an idle engine, while running with
                   no STOP
======  =========  ======================================================

When several causes apply, the lowest nonzero status code is reported. A
LENGTH reply to a length above 64 is sent when the header is read. All other
replies are sent after the checksum word (or the time-out).

Run-time parameters
-------------------

All parameters are 18-bit signed, except ``GATE_RANGE`` and ``STEP_PERIOD``,
which are unsigned. A main reset loads the reset values.

=======  ===============  =====  =====  ===============================================
address  name             reset  scale  meaning
=======  ===============  =====  =====  ===============================================
0        ``RS_H``         0      2^-20  stator resistance times step
1 to 4   ``K00`` to       0      2^-14  rotor air-gap response K, row by row
         ``K11``
5 to 8   ``G00`` to       0      2^-12  (L_s + K)^-1, row by row
         ``G11``
9        ``VA``           0             volt-second gain, alpha
10       ``VB``           0             volt-second gain, beta
11       ``INV_J``        0      2^-34  step over inertia
12       ``T_LOAD``       0      2^-14  load torque
13       ``FRICTION``     0      2^-20  viscous friction
14       ``ANGLE_GAIN``   0             angle advance per speed, 2^-8 of an angle unit
15       ``GATE_RANGE``   150           gate-capture window, cycles (bits [14:0])
16       ``STEP_PERIOD``  150           step interval, cycles (bits [7:0], 0 means 256)
=======  ===============  =====  =====  ===============================================

A value other than 150 in ``STEP_PERIOD`` or ``GATE_RANGE`` is for test only,
and the gate windows are then not aligned with the steps.

Status words
~~~~~~~~~~~~

====  =========  ==========================================================
word  bits       field
====  =========  ==========================================================
0     [0]        running (RUN taken, no STOP since)
0     [1]        idle (not running and no step in progress)
0     [2]        overrun, sticky, cleared by a main reset or a RUN while not
                 running
0     [3]        parameter set waiting for the next step start
1     [7:0]      step_cycles of the last step
1     [15:8]     largest step_cycles since the last RUN while not running
2     [31:0]     steps completed since the last main reset
3     [31:0]     packets answered with a nonzero status, modulo 2^32
====  =========  ==========================================================

Engine state (read target 9, written by WRITE_STATE at addresses 6 and 7):

=======  ==============================  ======
address  contents                        scale
=======  ==============================  ======
0, 1     i_alpha, i_beta, sign-extended  2^-20
2, 3     psi_alpha, psi_beta              2^-22
4, 5     lambda_alpha, lambda_beta        2^-22
6        speed w                         2^-28
7        angle theta                     2^-32 turn
=======  ==============================  ======

Requests that meet
------------------

================================================  ============================================================
case                                              outcome
================================================  ============================================================
table load and an engine read of one SRAM         cannot meet: loads use port 0 only while idle, the engine
                                                  reads port 1 only during a step
read-back of a table while the engine runs        allowed, port 0 and port 1 are independent, both see the
                                                  stored words
parameter packet passes its checksum during a     the set takes effect at the next step start, never inside
step                                              a step
parameter packet ends in the step-start cycle     the set takes effect at the following step start
STOP during a step                                the step completes and its DAC word is issued, no further
                                                  step starts
table or factor write after STOP, step running    held until the step is done, then written
table or factor write while running, no STOP      consumed, nothing written, reply BUSY
RUN while running                                 reply OK, no change
WRITE_STATE while running                         reply BUSY, as for tables
replies while ``host_out_ready`` is low           held in the outbound FIFO, the parser stops taking words
                                                  once it is full, no reply is lost or reordered
a new parameter packet while a set is waiting     held until the waiting set has taken effect
================================================  ============================================================
