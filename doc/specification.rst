Rotor engine specification
==========================

The rotor engine advances one deep-bar induction machine by one model step of
2.0 us every 150 cycles of the 75 MHz main clock ``clk``. It is one of the two
motor engines of a drive hardware-in-the-loop tester. The tester's host loads
the machine's tables, factors and parameters over an in-band packet link, and
the engine then returns one word of phase currents, speed and torque to the
DAC interface every step.

The engine has two levels. ``bar_group`` is a hardened partition that solves
seven rotor bars. It is placed four times (``u_bar_group0`` to
``u_bar_group3``), and quadrant q holds bars 7q to 7q+6. ``rotor_engine`` is
the top level. It holds the stator and mechanical models, the coupling
interpolation, the volt-second conversion of gate timestamps, the host link
with its packet parser, six SRAMs and the gate-capture macro.

Every formula in this document is bit-exact. The reference model
(``model/rotor_model.py``) implements it, and the testbench compares the RTL
against vectors from that model.

The RTL of both levels is frozen at commit ``662573c``. A later change to it
needs a reason from a report, a review or a failing test, named in its commit
message.

Conventions
-----------

All quantities are two's complement integers unless a table says unsigned.
A scale of 2^-n means that the integer v stands for v / 2^n in per-unit.

======================  =================================================
notation                meaning
======================  =================================================
``floor(v / 2^n)``      arithmetic shift right by n (rounds toward minus
                        infinity)
``satN(v)``             v clamped to the range of an N-bit signed integer
``v[a:b]``              bits a down to b of v, as an unsigned field unless
                        the text says signed
exact                   computed without any loss, so the RTL must carry
                        enough bits
======================  =================================================

Operands of the 18x18 multipliers are formed by the functions below.

=================  ======================================  ==========  ==============
operand            definition                              scale       use
=================  ======================================  ==========  ==============
``opj(v)``         ``v[31:14]`` (signed), v 32-bit         2^-12       currents
``opd(v)``         ``sat18(floor(v / 2^6))``, v 32-bit     2^-20       increments
``opu(u)``         ``sat18(floor(u / 2^17))``, u 42-bit    2^-17       drive term
``opi(i)``         ``i[23:6]`` (signed), i 24-bit          2^-14       stator current
``ope(e)``         ``sat18(floor(e / 2^10))``, e 32-bit    2^-12       stator EMF sum
``opf(p)``         ``sat18(floor(p / 2^10))``, p 32-bit    2^-12       flux, torque
``opw(w)``         ``w[31:14]`` (signed), w 32-bit         2^-14       speed
``opn(t)``         ``sat18(floor(t / 2^8))``, t 32-bit     2^-14       net torque
=================  ======================================  ==========  ==============

Rotor bar model
---------------

Each rotor bar is a ladder of ``SEGMENTS`` radial segments (S), numbered 0 at
the bottom of the slot to S-1 at the air gap. Each segment carries two
conductors (the double cage), so every state is a 2-vector and every
coefficient a 2x2 block. S is 4 in this design (see `Segment count`_).

The state of segment k is its loop current j_k, the sum of the branch currents
of segments 0 to k. In loop currents the slot leakage inductance is
block-diagonal (l_k) and the resistance is block-tridiagonal. With branch
current i_k = j_k - j_k-1 (j\_-1 = 0), branch voltage v_k = R_k i_k and
v_S = 0, loop k obeys

    (R j)_k + (l_k / h) (j_k(n+1) - j_k(n)) = c u_b(n) for k = S-1, else 0,

where (R j)_k = v_k - v_k+1. In the steady state every branch carries the same
voltage, so a constant drive spreads over all segments in inverse proportion
to their resistance, which is the deep-bar effect. The engine solves for the
increment d = j(n+1) - j(n):

    T d = -R j(n) + c u_b(n),    T = R + L / h.

T is block-tridiagonal with T_k,k = R_k + R_k+1 + l_k / h (R_S = 0),
T_k,k-1 = -R_k and T_k,k+1 = -R_k+1. Solving for the increment keeps the
32-bit currents exact while the multipliers see only 18-bit operands, so a
decay with a 20 ms time constant is not lost to rounding.

Factor program
~~~~~~~~~~~~~~

The factors are computed offline by ``model/factors.py`` for the step size
h = 2.0 us, checked there against a direct solve for S = 4, 5 and 6, and
loaded once through factor packets. All 28 bars share them. The block LU
pivots are

    D_0 = T_0,0,    D_k = T_k,k - T_k,k-1 D_k-1^-1 T_k-1,k.

==========  ==================================  ======================  =======
factor      value                               use                     scale
==========  ==================================  ======================  =======
``B_k``     -D_k^-1 R_k                         history, own branch     2^-24
``A_k``     D_k^-1 R_k+1 (zero at k = S-1)      history, branch above   2^-24
``NL_k``    -D_k^-1 T_k,k-1 (zero at k = 0)     forward pass            2^-24
``NU_k``    -D_k^-1 T_k,k+1 (zero at k = S-1)   back pass               2^-24
``C``       D_S-1^-1 c (a 2-vector)             drive at the air gap    2^-20
==========  ==================================  ======================  =======

Every factor word is 18-bit signed, so each entry of C must stay below 2^-3
in magnitude and each entry of the other factors below 2^-7. The factor
program rejects a machine whose factors do not fit.

Machines
~~~~~~~~

The model carries two machines (``model/machine.py``). The test cases load
the standard machine, except ``leakage``, which loads the low-leakage machine,
and six cases that load factor words of their own to reach bits that the
standard machine leaves unused. ``saturation`` drives the clamps, ``factors``
couples every segment at full scale with the low bits of each word set, and
``ladder`` loads an unstable ladder on conductor 0 alone, whose lowest branches
carry a few per-unit within the run. ``nu0``, ``nl1`` and ``a0`` each make one
low bit of one factor word the only source of the currents that reach the
flux (Testbench and mutants).
That machine has a closed slot opening, so its top leakage is about a quarter
of the standard one's, and a stronger fundamental coupling. Both share the bar
resistance, the slot leakage and the stator. The leakage coefficient sigma is
(L_s + K)_00 / L_s, with L_s = 0.84.

=============  ===============  ========  =====  =======  =====  =====
machine        top leakage      coupling  sigma  C[0]     K_00   G_00
=============  ===============  ========  =====  =======  =====  =====
standard       140, 40, 180     1.6       0.72   -0.0066  -0.24  1.66
low-leakage    37.5, 11, 52     1.75      0.070  -0.018   -0.78  16.9
=============  ===============  ========  =====  =======  =====  =====

The top leakage is given as its entries 00, 01 and 11, and the coupling as the
amplitude of the fundamental. The formats carry a transient inductance down
to 1/32 per-unit (entries of G below 32) and entries of K below 8 in
magnitude.

The model checks both machines against floating-point solves. For S = 4, 5
and 6 the sweep with the 18-bit factor words must match a direct solve of
T d = -R j + c u_b within 1e-4 of the largest increment. After a volt-second
step from rest, the first step's current change must match (L_s + K)^-1
times the change of lambda within one ``ope`` step (2^-12) on each axis,
multiplied by the largest row sum of the magnitudes of G.

The drive operand ``opu`` clamps a bar's linkage change at 1.0 per-unit per
step. In model runs of the low-leakage machine, full gate reversals on the
alpha axis in every step changed a bar's linkage by at most 0.27 per-unit, and
a sinusoidal drive at the full amplitude of 140 counts by at most 0.41, so no
drive reaches that clamp. That sinusoidal drive does reach the stator
current's clamp at 8 per-unit, so the bench drives this machine at 32 counts.

Partition step
~~~~~~~~~~~~~~

For each bar the partition computes, per component c of a 2-vector and with
row c of each block written as (M[c][0], M[c][1]):

#. Branch currents: ``b_k = sat32(j_k - j_k-1)`` with j\_-1 = 0.

#. History, own branch, for every k:
   ``r'_k = sat32(j0 + floor((B_k[c][0] opj(b_k,0) + B_k[c][1] opj(b_k,1)) / 2^10))``
   with j0 = 0.

#. History, branch above, for k < S-1:
   ``r_k = sat32(r'_k + floor((A_k[c][0] opj(b_k+1,0) + A_k[c][1] opj(b_k+1,1)) / 2^10))``.

#. Drive: the linkage ``lin_b = m_alpha i_alpha + m_beta i_beta`` (exact,
   41 bits, scale 2^-34) from the bar's coupling word and the stator current,
   ``u_b = lin_b - prev_b`` (exact, 42 bits), then ``prev_b = lin_b``.
   ``prev_b`` is 0 after reset.

#. History of the air-gap segment:
   ``r_S-1 = sat32(r'_S-1 + floor(C[c] opu(u_b) / 2^11))``.

#. Forward pass: ``y_0 = r_0``, and for k = 1 to S-1
   ``y_k = sat32(r_k + floor((NL_k[c][0] opd(y_k-1,0) + NL_k[c][1] opd(y_k-1,1)) / 2^18))``.

#. Back pass: ``d_S-1 = y_S-1``, and for k = S-2 down to 0
   ``d_k = sat32(y_k + floor((NU_k[c][0] opd(d_k+1,0) + NU_k[c][1] opd(d_k+1,1)) / 2^18))``.

#. Update: ``j_k = sat32(j_k + d_k)`` for every k.

#. Flux: ``F_c = sum over the seven bars of m_c opj(j_S-1,0)`` (exact, using
   the updated current of conductor 0 of the air-gap segment), and
   ``psi_c = sat32(floor(F_c / 2^4))`` with a scale of 2^-22.

The sums inside a ``floor`` are exact. Each ``sat32`` is applied where it is
written, so the order of rounding above is part of the specification.

The segment current j is 32-bit with a scale of 2^-26 (plus or minus 32
per-unit). The intermediate r, y and d have the same format.

Partition schedule
~~~~~~~~~~~~~~~~~~

The partition has four 18x18 multiply-add units. Together they form one 2x2
matrix-vector product per cycle. The seven bars issue round-robin, bar 0
first, so each dependent operation of a bar is issued exactly seven cycles
after the one it depends on, and every result must be written back within
seven cycles. The passes are issued in this order:

=======  ================================  =============  =========
phase    work                              cycles         at S = 4
=======  ================================  =============  =========
H1       own-branch and above-branch       14 (S-1)       42
         history of segments 0 to S-2
D        drive linkage of bars 0 to 6      7              7
H2       own-branch history and drive      14             14
         term of segment S-1
F        forward pass, k = 1 to S-1        7 (S-1)        21
B        back pass, k = S-2 down to 0      7 (S-1)        21
X        flux products                     7              7
=======  ================================  =============  =========

The busy time is 28 S cycles, 112 at S = 4, 140 at S = 5 and 168 at S = 6. Phase D waits for the stator word and for the coupling word of the
bar it serves, so a late word stalls the sweep without changing any result.
The partition asserts ``flux_valid`` once all seven bars are updated and the
flux is summed. ``flux_valid`` comes 28 S + 6 cycles after ``step_start`` when
no word is late.

Segment count
~~~~~~~~~~~~~

``SEGMENTS`` is a parameter of ``bar_group`` (4 to 6). Its value is chosen
from the first synthesis as the one whose partition comes nearest 18,000
cells while the step closes within 150 cycles. The loop-current form costs
two history products per segment, so the step closes only at S = 4. The
counts behind the choice are in the run records.

Top-level models
----------------

Each step n starts with the step-start cycle. At that cycle the engine latches
the angle theta_n, the flux sum psi(n-1) of the previous step and the latest
gate timestamp word.

Volt-seconds
~~~~~~~~~~~~

The gate-capture macro reports, for each phase p in a, b, c, the number of
clock cycles ``on_p`` in which that phase's upper gate was on during the last
window. With the window length W (parameter ``GATE_RANGE``):

* ``v_p = 2 on_p - W``
* ``sa = sat18(2 v_a - v_b - v_c)`` and ``sb = sat18(v_b - v_c)``
* ``vs_alpha = sat32(floor(VA sa / 2^8))`` and ``vs_beta = sat32(floor(VB sb / 2^8))``

The volt-seconds have the flux scale 2^-22.

The gate interface clears its timestamp register while the engine is not
running, so the first step after RUN sees zero volt-seconds. Step n after
that uses the window of step n-1.

Stator model
~~~~~~~~~~~~

The stator sees the rotor's reply one step late, through psi(n-1), so it
solves with the transient inductance (L_s + K)^-1, where K is the rotor's
air-gap response. Per axis c, with the parameters of the interface
document's section Run-time parameters:

#. ``lambda_c(n) = sat32(lambda_c(n-1) + vs_c(n) - floor(RS_H opi(i_c(n-1)) / 2^12))``
#. ``e_c = sat32(lambda_c(n) - psi_c(n-1) + floor((K_c0 opi(i_alpha(n-1)) + K_c1 opi(i_beta(n-1))) / 2^6))``
#. ``iraw_c = sat24(floor((G_c0 ope(e_alpha) + G_c1 ope(e_beta)) / 2^4))``
#. Saturation: ``sidx = min(255, floor((|lambda_alpha(n)| + |lambda_beta(n)|) / 2^16))``
   (each magnitude saturated to 2^31 - 1), ``gain`` = bits [17:0] (signed)
   of the saturation table's word ``sidx``, and
   ``isat_c = sat24(floor(gain iraw_c / 2^16))`` (exact 18 by 24 product).
#. Slotting: ``tidx = theta_n[31:24]``, ``slot`` = bits [17:0] (signed) of
   the slotting table's word ``tidx``, and
   ``i_c(n) = sat24(floor(slot isat_c / 2^16))``.

The stator flux lambda is 32-bit with a scale of 2^-22, the stator current
24-bit with a scale of 2^-20. Both, and psi(n-1), are 0 after reset.

Coupling interpolation
~~~~~~~~~~~~~~~~~~~~~~

Coupling RAM q holds the profile of quadrant q at address ``l * 64 + a``
(local bar l, angle index a), as ``{alpha[15:0], beta[15:0]}`` with a scale of
2^-14. With ``a = theta_n[31:26]`` and ``f = theta_n[25:16]``, the lower
word w0 is at ``{l, a}`` and the upper word w1 at ``{l, (a + 1) mod 64}``,
so the angle wraps inside the bar. Per component,

    m = w0 + floor((w1 - w0) f / 2^10),

which always lies between w0 and w1. Words 448 to 511 are never read.

Flux sum
~~~~~~~~

The four partition fluxes are summed exactly and the total is
``psi_c(n) = sat32(psi_0,c + psi_1,c + psi_2,c + psi_3,c)``.

Mechanical model
~~~~~~~~~~~~~~~~

#. Torque: ``T = sat32(floor((opf(psi_alpha(n)) opi(i_beta(n)) - opf(psi_beta(n)) opi(i_alpha(n))) / 2^4))``,
   scale 2^-22.
#. Net torque: ``N = sat32(T - T_LOAD * 2^8 - floor(FRICTION opw(w(n)) / 2^12))``.
#. Speed: ``w(n+1) = sat32(w(n) + floor(INV_J opn(N) / 2^20))``, scale 2^-28.
#. Angle: ``theta(n+1) = (theta(n) + floor(ANGLE_GAIN opw(w(n+1)) / 2^8)) mod 2^32``,
   unsigned, a full electrical turn being 2^32.

Speed and angle are 0 after reset and can be written while the engine is
idle.

DAC word
~~~~~~~~

=============  =======================================================================  =====
field          value                                                                    scale
=============  =======================================================================  =====
[63:48] ia     ``sat16(floor(i_alpha(n) / 2^8))``                                       2^-12
[47:32] ib     ``sat16(floor((56756 opi(i_beta(n)) - 32768 opi(i_alpha(n))) / 2^18))``  2^-12
[31:16] speed  ``sat16(floor(w(n+1) / 2^16))``                                          2^-12
[15:0] torque  ``sat16(floor(T / 2^10))``                                               2^-12
=============  =======================================================================  =====

The constant 56756 is sqrt(3)/2 with a scale of 2^-16.

Step sequence
-------------

The engine does not overlap steps. While running, the sequencer starts a step
every ``STEP_PERIOD`` cycles (150 by default). If the previous step is not
done when the next start is due, the start is held until it is done and the
sticky overrun bit of the status word is set. A step is done when the four
partitions have returned their flux, the speed and angle are updated and the
DAC word has been issued. After RUN the first step starts two cycles after the
parser takes RUN's checksum word, or in the cycle after the DAC word of a step
still in progress.

The step-start cycle is cycle 0 of the step. The table gives the order of work
at S = 4. The exact cycle of each event is fixed by the RTL and appears in
the status word as ``step_cycles``, the count from the step-start cycle to the
cycle in which ``dac_valid`` is high. It must not exceed 150. Note that a
step whose DAC word comes in the cycle in which the next start is due holds
that start by one cycle, so a steady 150-cycle period needs ``step_cycles``
of at most 149.

================  ==================================  ======================
cycles            top level                           each partition
================  ==================================  ======================
0                 latch theta, psi(n-1), timestamps   history pass starts
1 to about 40     volt-seconds, stator model, 14      history of segments 0
                  coupling reads per quadrant,        to 2
                  coupling and stator words sent
about 42 to 120                                       drive, air-gap history,
                                                      forward, back, flux
about 120 to 140  flux sum, torque, speed, angle,
                  DAC word
================  ==================================  ======================

Host link and packets
---------------------

The host link carries 32-bit words on ``host_clk`` with a valid/ready
handshake in each direction. Each direction has an asynchronous FIFO of eight
words with Gray-coded pointers. A word reaches the parser three or four
``clk`` cycles after its transfer at ``host_in``, or later while the parser is
held. The packet format, the types and the replies
are given in the interface document. The rules of operation are:

* Every packet gets exactly one reply, in the order of the requests, unless
  a host reset aborts it.
* A reply waits while the outbound FIFO is full. The parser then stops
  taking words, so the inbound FIFO fills and ``host_in_ready`` falls. No
  reply is dropped.
* Tables, factors and the mechanical state are written only while the engine
  is idle, meaning stopped and with its current step done. A write that
  arrives after a STOP whose step is still running waits until the step is
  done. A write that arrives while the engine runs with no STOP is consumed,
  discarded and answered with status BUSY.
* Table, factor and state words are written as they arrive. A checksum error is
  found only at the end of the packet, so the host must send such a packet
  again.
* Run-time parameters are double-buffered. A parameter packet writes a
  shadow set. Once its checksum passes, the whole set takes effect at the
  next step start, or at once while the engine is idle. A checksum
  error, a time-out or a host reset restores the shadow set from the active
  set, so a partial set never takes effect.
* A packet in progress is aborted when no word arrives for 1,024 ``clk``
  cycles, with status TIMEOUT unless the words received already show LENGTH
  or ADDRESS, which is then reported. A truncated packet is answered this way.
* After a main reset the parser discards every word until the link has been
  quiet for 1,024 ``clk`` cycles, so the rest of a packet cut by the reset is
  never taken for a header. A host must therefore wait at least 1,024
  ``clk`` cycles after a main reset before it sends a packet.

Resets
------

``rst_n`` (clk domain) and ``host_rst_n`` (host_clk domain) are asynchronous
active-low inputs. Each goes through its own ``reset_sync``, which asserts
asynchronously and releases after two clock edges. In scan mode the raw
reset port drives the flops directly. A partition's ``rst_n`` comes from the
top's synchronized main reset.

Each side of the host link has a flag that is low while its own domain is in
reset and rises at the first edge of its own clock after the release. The
flag crosses to the other side through a two-stage synchronizer, so each
release reaches the other side through both stages. A side whose own flag or
synchronized peer flag is low clears its FIFO pointers synchronously and takes
no transfers. Either synchronized reset clears both flag synchronizers
asynchronously, so both sides stop as soon as one domain enters reset. These
are the only flops that a reset of the other domain clears. A side therefore
sees the peer's flag fall before any pointer change that the reset causes.
After ``rst_n`` rises, the main flag rises at the third ``clk`` edge, and
``host_in_ready`` and ``host_out_valid`` are low at every ``host_clk`` edge up
to and including the second one after it.

=====================  ===================================================
event                  outcome
=====================  ===================================================
``rst_n`` alone        The engine stops and its state is cleared
                       (segment currents, drive history, stator flux and
                       current, flux sum, speed, angle, sequencer,
                       status). Run-time parameters return to their reset
                       values. SRAM contents and partition factors are
                       kept. Both FIFOs are emptied, ``host_in_ready`` and
                       ``host_out_valid`` are low until both sides are
                       out of reset, and the parser then discards words
                       until the link has been quiet for 1,024 cycles.
``host_rst_n`` alone   Both FIFOs are emptied, the packet being received is
                       aborted without a reply, and a shadow parameter set
                       that has not passed its checksum is discarded. The
                       engine keeps stepping.
both together          Both outcomes above.
=====================  ===================================================

Each reset must be held low for at least eight cycles of the slower of the
two clocks, 128 ns in functional mode and 320 ns in shift mode. That covers
the two-stage release of the own reset, the peer flag's synchronizer and the
synchronous clear on the other side, with margin for a clock ratio of up to
two.

Memories
--------

=====================  ==================================  ==================  ===============
instance               macro                               contents            reader
=====================  ==================================  ==================  ===============
``u_coupling_ram0-3``  sky130_sram_2kbyte_1rw1r_32x512_8   quadrant profiles   interpolation q
``u_saturation_ram``   sky130_sram_1kbyte_1rw1r_32x256_8   saturation gain     stator model
``u_slotting_ram``     sky130_sram_1kbyte_1rw1r_32x256_8   slotting gain       stator model
=====================  ==================================  ==================  ===============

Port 0 (read-write) serves the parser, for loads while idle and for
read-back at any time. Port 1 (read-only) serves the engine. The macros give
read data after the falling edge of the clock, so each read port is captured
by rising-edge registers inside its wrapper. That capture has half a period.
The placer puts those registers with the logic that reads them, not beside
the macro: on release 1.0's build the farthest capture register of a read port
lies 102 um to 974 um from its ``dout`` pin, measured along both axes
(``scripts/check_layout.tcl``, runs 32 and 33), and the read paths still keep
2.877 ns of their half period at ss. The SRAM Liberty is typical only, so SRAM timing is an estimate and
carries a 10% derate.

Clocks and modes
----------------

========  ============  =========  =============================================
clock     port          period     drives
========  ============  =========  =============================================
clk       ``clk``       13.333 ns  engine logic, partitions, SRAMs, gate capture
host_clk  ``host_clk``  16.0 ns    host side of both FIFOs
========  ============  =========  =============================================

The two clocks are asynchronous. The modes are ``func`` and ``shift``. In
``shift`` both clocks run at 40 ns (25 MHz). Scan uses muxed-D flops, and
every chain stays in one clock domain, so no lockup latch is needed. Each
partition has two chains. The top's own flops form three ``clk`` chains and
one ``host_clk`` chain. No chain ends on a synchronizer's first stage. Clock
gates (``sky130_fd_sc_hd__sdlclkp``) take ``scan_en`` as their test enable,
and gate the partition's state rings, factor words and coupling buffer, and
the top's parameter registers. In the partition the bars rotate through one
ring of seven words per segment, so the issuing bar is always at the same
position and a read needs only a segment multiplexer. Each ring therefore has
its own gate, which opens for the whole rounds in which that segment is
used.

Floorplan
---------

The floorplan follows the data flow. Each coupling SRAM feeds the partition
level with it, the stator word is broadcast down the spine to all four
partitions, and the flux comes back through a chain of adders beside the
partitions to the stator and mechanical models in the south band.

==================  ===========================================================
region              contents
==================  ===========================================================
partition column    ``u_bar_group0`` (north) to ``u_bar_group3``, all R0, at
                    the east edge of the core, 25 um apart, ports on their west
                    edge, with no cells in the channels or in the north strip
                    over them
SRAM column         the four coupling SRAMs, R0, each level with its partition,
                    with a 30 um strip of rows on their west for the port 0
                    drivers
spine               between the columns, 530 um wide: coupling interpolation,
                    flux sum stages, stator broadcast, host link and parser at
                    the north end
south band          600 um high: ``gate_capture`` at the southwest corner with
                    its 40 um halo, the gate interface and volt-seconds at the
                    halo edge, the two table SRAMs, the stator and mechanical
                    models, the sequencer and the DAC output at the east end,
                    with no cells in the 20 um routing gaps under the table
                    SRAMs
==================  ===========================================================

The sizes follow from the first synthesis. The partition synthesized to
275,790 um2 of cells, and scan flops add 37,240 um2, so a 50% start needs a
core of 626,000 um2. As a 2:1 rectangle of whole sites and rows that is
1,118.26 x 560.32 um (die 1,138.50 x 582.08 um). The top's core is then the
SRAM column (30 + 683.10 um), the 530 um spine and the partition column
(1,138.50 um) across, 2,381.88 um, and four partitions with three 25 um
channels, a 20 um strip at the north edge for the host pins and the 600 um
south band, 3,024.64 um high (die 2,402.12 x 3,046.40 um). Both are larger
than the plan's 975 x 490 um and 1,940 x 2,520 um, because the RTL is larger
than its estimate.

As built in release 1.0.2 (partition run 36, top run 39), the partition
holds 26,691 cells at 57.8% utilization of its core. The top holds 43,308
cells. Sign-off gives its utilization as 66.6%, which counts cells, taps and
macros over the core of 7,204,330 um2. The macros take 4,290,372 um2, and the
top's own cells (461,850 um2) fill 15.8% of the 2,913,958 um2 beside them.
The floorplan check measured a spine of 530.28 um and channels of 25.00 um
between the partitions in run 39, and at least 20 um under each table SRAM.
The layout check found the SRAM pin drivers within 25.7 um of their pins in
run 39.

The spine is wider than the plan's 250 um because the top's own logic sits in
it and needs vertical tracks of its own besides the 220 nets that run its
length. With 250 um the global route overflowed by 48,027, most of it on met2
in the spine. Cells that the placer put in the channels between partitions
and under the table SRAMs could leave only over a macro, so those areas are
kept free by placement blockages (hard in the channels, soft under the SRAMs,
where the pin drivers of the south edge stand).

The south band is taller than the plan's 480 um for a similar reason. The
table SRAMs fill 418 um of it from the south edge, and every net between the
spine and the band's east end (stator currents, flux sums, the configuration
bus, the DAC word) passes between the slotting SRAM and the lowest partition.
With 480 um that gap was 64 um high, and global route overflowed there and
over the partition beside it. At 600 um it is 182 um high.

Met5 runs east and west, and only met5 crosses the SRAMs, the partitions and
the macro (the core grid's met4 straps are cut back at every macro edge), so every north-south net of the top runs in the spine on met2 and
met4. The partition routes on met1 to met4, the top on met1 to met5.

The partition's port budgets come from where each port's driver or receiver
sits at the top. A register gives about 0.5 ns of clock-to-output at the slow
corner, and a buffered met2 or met3 wire about 1 ns per mm.

==========================  ====================================  ==========  =======
port group                  far end at the top                    top path    budget
==========================  ====================================  ==========  =======
``coupling_*``,             interpolation beside the SRAM, the    up to 1.6   4.0 ns
``step_start``              sequencer's fan-out, within 0.6 mm    ns
``stator_*``, ``factor_*``  broadcast register in the spine, up   up to 2.5   5.0 ns
                            to 2 mm to the farthest partition     ns
``rst_n``                   reset_sync release flop, up to 2 mm   up to 2.5   5.0 ns
                                                                  ns
``flux_*``                  flux sum stage beside the partition   up to 4.0   6.0 ns
                                                                  ns
``scan_*``                  test ports on the south edge          up to 3.0   6.0 ns
                                                                  ns
==========================  ====================================  ==========  =======

The budgets are input and output delays counted from the mean clock arrival
at the partition's registers, so the partition keeps the rest of the period,
less 0.4 ns of uncertainty. In shift mode the partition's constraints give
19 ns of a 40 ns period to the scan ports in both directions and 16 ns to
every other port.

Flat timing of release 1.0's build (partition run 32 inside top run 33, both
netlists with their extracted parasitics) measured these worst slacks on the
boundary paths of each group, setup at ss and hold at ff in functional mode:
``coupling_*`` +6.396 and +0.078 ns, ``stator_*`` and ``factor_*`` +3.889
and +0.601 ns, ``rst_n`` +3.134 and +1.376 ns, ``flux_*`` +0.890 and +0.550 ns,
and ``scan_*`` +4.302 and +0.685 ns. The routed tree reaches the four
partitions' clock pins at 3.488, 3.063, 2.584 and 1.757 ns (north to south)
at ss, so the northern partition's registers are the latest, and the
budgets, which count from the mean arrival at the partition's own registers,
do not see that spread. The top, timed through the partition's view, read
hold at the coupling inputs up to 57 ps better than flat timing did (run 27:
+0.051 against -0.006 ns), so the top's third repair round puts a delay cell
on each partition input whose hold slack at the top lies within 0.06 ns of
the flow's margin and whose setup slack exceeds 1.0 ns, a ``buf_1`` below
3.0 ns of setup slack and a ``dlygate4sd1_1`` above (22 inputs).

Clocking and margins
--------------------

Each clock has its own tree from its port on the south edge (``clk``) or north
edge (``host_clk``). The partitions' trees are built inside the partitions,
and the top's tree is balanced against their insertion delay. The SRAM clock
pins are balanced against their capture registers. Setup is timed at
ss, 1.60 V, 100 C with 0.4 ns of uncertainty and hold at ff, 1.95 V, -40 C with
50 ps, both with 5% derates on cells and nets, and 10% on the SRAMs, whose
views are typical only.

The gate-capture interface is the tightest budget. The macro's clock-to-output
and setup are 8.7 ns each at the slow corner, so 13.333 - 8.7 = 4.63 ns remain
in each direction. After 0.4 ns of uncertainty and up to 0.6 ns between the
macro's clock pin and the interface registers, about 3.6 ns are left for the
wire and the register, so no logic stands between a macro pin and its
interface register, and those registers sit at the edge of the halo. At the
fast corner a register's clock-to-output is about 0.2 ns, so the control pins
need hold buffers, which cost part of that setup margin.

The SRAMs give read data after the falling edge, so a read port's capture has
half a period, 6.67 ns, less the macro's access time. The capture registers
belong to the wrappers but are placed with the logic that reads them, up to
974 um from the ``dout`` pins, and the longest read-back path spends 2.75 ns
in repeaters. Every address and
write-mask pin is driven by a buffer placed just outside the macro's edge, so
the last wire is short.

Each clock port drives its trunk through a strong buffer beside its pin, so
that the port's own driver does not see the trunk's wire. The top's SRAM,
``gate_capture`` and partition clock pins are kept off the tree builder, which
would put them on a tree of their own with the clock gates. Once the register
tree is built, each macro clock pin gets a clock buffer beside it. The
``gate_capture`` pin's buffer is fed from the parent of the nearest register
leaf. An SRAM pin's buffer starts on the nearest leaf and moves up the tree
until the pin is clocked at the middle of the earliest and latest arrival of
the registers that capture that port's read data, before and again after the
clock net repair buffers its wire, because a
fixed level left the coupling SRAMs' ``clk0`` up to 0.86 ns after their
read-back registers. On the routed top, the third repair round puts
one to four ``clkbuf_2`` cells in front of each SRAM pin that still comes
before the middle of its capture registers' arrivals (five pins), and the
clock balance script (``scripts/clock_balance.tcl``) measured every SRAM pin
within 0.42 ns of its capture registers at ss in run 33 (own limit 0.5 ns).
Each partition's clock pin is taken
from as high up the tree as its own insertion delay (3.24 ns at the slow
corner in partition run 32) asks for, so that the partition's registers are
clocked with the top's; the tree's root is as high as a pin can go, so the
partitions' registers still come later than the top's. A clock gate with at most 32 registers drives them directly and is fed
like a leaf buffer, because the tree builder clocked such gates about 1.9 ns
before the registers and the gating check on their enables failed. In the
partition, clock leaves more than 0.15 ns later than the mean are fed from
one level higher where that brings them closer to the mean. A gated group of
9 to 32 registers is split by place into clusters of at most 10, each behind
its own clock buffer, and a register that the tree builder left on a net that
also drives clock buffers joins the nearest leaf, because both saw more than
the 150 ps of clock slew that the typical corner allows. Last, each ``clk``
register of the top that the tree reaches more than 0.3 ns before the mean
gets a clock buffer of its own per cluster of at most eight, in up to four
rounds, because a parameter register was clocked 0.95 ns early and broke the
0.5 ns port skew limit; in release 1.0's build 206 such buffers brought the
registers to -0.30 to +0.85 ns about the mean on placement estimates, and
sign-off measured a port skew of 0.412 ns at the slow corner (run 33). The
top's third repair round then moves each register at a ``clk`` port that
lies more than 0.42 ns from the mean (on arrivals with the 5% late derate) to
the leaf net within 300 um that brings it nearest the mean.

In the partition the tree builder clocks the gated state rings about 0.4 ns
before the ungated registers. The segment select registers (``upper_segment``,
``lower_segment`` and ``operand_segment``), whose select paths end in the
rings, are therefore clocked from higher up the tree, at least 0.7 ns before
their leaf buffer, and their short paths get hold buffers.

The host link's crossings are bounded by a maximum delay of one ``clk``
period (13.333 ns) with ``-ignore_clock_latency`` and have no hold check.
The asynchronous reset ports are bounded in the same way.

Worst paths of release 1.0's build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tables below give the worst path of each check on release 1.0's build
(partition run 32, top run 33), as ``scripts/worst_paths.sh`` reports it. The
script times each level on its sign-off database and the flat design on both
levels' netlists, with sign-off's parasitics, constraints, derates and checks,
and it fails unless every worst slack equals sign-off's or the flat timing
script's. Its excerpts of release 1.0.2's build (partition run 36, top run
39) are in ``runs/worst_paths_bar_group.txt``,
``runs/worst_paths_rotor_engine.txt`` and ``runs/worst_paths_flat.txt``, with
the clock arrivals at both ends, the three largest stages and the ten worst
endpoints of each check. You can run it on a later build with
``scripts/worst_paths.sh BUILD OUT``, which takes about 3.5 minutes on two
threads.

=================  =======  ====================================================
check              slack    worst path (partition)
=================  =======  ====================================================
func setup, ss     +0.122   ``g_row[0].u_first`` ``factor_stage[5]`` to
                            ``upper_partial[23]``
func hold, ff      +0.062   ``u_drive_history`` ``previous[130]`` to
                            ``u_coupling_buffer`` ``entry_word[1]`` (SCD)
shift setup, ss    +8.352   ``rst_n`` to ``u_state_bank`` ``current[1774]``
                            (recovery)
shift hold, ff     +0.062   as func hold
=================  =======  ====================================================

The partition's setup is limited by logic depth. The path is the upper 18 x 9
partial product of a multiply-add unit, 31 stages and 12.18 ns in one cycle.
Its largest stages are two ``maj3`` cells of the carry-save tree (0.86 and
0.78 ns) and the launch register's clock-to-output (0.84 ns). The capture
register is clocked 0.39 ns before the launch register, and 0.21 ns of that
comes back as reconvergence pessimism. More margin would come from a
Booth-encoded or three-way split product, from stronger ``maj3`` cells in the
tree, or from clocking both registers from the same clock branch (at most
0.18 ns). The next nine endpoints are other partial-product and state-bank
bits at +0.134 to +0.255 ns, so one fix alone moves the worst slack little.

The partition's hold is limited by clock skew on a scan hop. The path is a
direct wire from a register's Q to the next register's SCD, with 0.19 ns of
clock-to-output and no logic, and the capture register is clocked 0.17 ns
after the launch register. All ten worst endpoints are SCD pins within
0.070 ns, in both modes. A delay cell on each such hop, or a chain order that
keeps neighbours on one clock leaf, would give more margin. Shift setup has
8.35 ns to spare. Its path is the reset fan-out (a 1.19 ns hold delay cell on
``rst_n`` and eight buffers), bounded by the 13.333 ns maximum delay.

=================  =======  ====================================================
check              slack    worst path (top)
=================  =======  ====================================================
func setup, ss     +0.242   ``u_stator_model`` ``stator_flux_beta[1]`` to
                            ``magnitude_beta[3]``
func hold, ff      +0.048   ``u_config_parser`` ``param_rs_h[17]`` to
                            ``shadow_word[0].stored[17]``
shift setup, ss    +1.413   ``u_host_link/u_inbound`` ``storage[1][2]``
                            (``host_clk``) to ``u_config_parser``
                            ``address_error`` (``clk``)
shift hold, ff     +0.048   as func hold
=================  =======  ====================================================

The top's setup is limited by logic depth in the flux magnitude. The
magnitude treats -2^31 as a special case, and that test needs bits 30 to 0 of
the flux to be zero. Synthesis built the test as one serial chain of eight
``or3`` and ``or4`` cells (0.79 to 1.38 ns each) with two ``nor4`` and
``nand2`` pairs between them, 9.8 ns in all, and its result selects the
register's bits through one buffer. The ten worst endpoints are therefore all
bits of ``magnitude_beta`` (+0.242 to +0.324 ns). The capture register is also
clocked 0.75 ns before the launch register, with 0.33 ns given back as
reconvergence pessimism. A balanced tree of three levels for the zero test, or
a flux register that saturates one count short of -2^31 so that the special
case can go, would remove most of that chain (an estimate from the stage
delays, not timed). Note that the register loads once per step, but a
two-cycle exception would need a proof that the flux is stable a cycle ahead,
which has not been made.

The top's hold is limited by clock skew. The path has 0.35 ns of
clock-to-output and one ``a21o`` cell, and the capture register is clocked
0.33 ns after the launch register. Nine of the ten worst endpoints are bits of
the parser's shadow words. Clocking the parameter and shadow registers from
one branch, or a delay cell on their short paths, would give more margin.

Shift setup is limited by the host link's crossing into ``clk``, which both
modes bound with a 13.333 ns maximum delay. The path leaves the inbound FIFO's
storage through its read multiplexers (``mux4`` and ``mux2``, 1.83 ns) and
goes straight into the parser's address check, whose carry chain holds four
``maj3`` cells, 25 stages and 11.27 ns in all. In functional mode the
same check ends the ``clk`` path from the FIFO's read pointer, with +0.961 ns.
Registering the FIFO's read word before the parser decodes it would shorten
both, at one cycle of parser latency.

=====================  =======  ================================================
check (flat)           slack    worst path
=====================  =======  ================================================
func setup, ss         +0.122   the partition's multiply-add path, in each of
                                the four partitions
same, across the       +0.890   ``u_bar_group1/u_flux_accumulator``
partition boundary              ``flux_data[32]`` to ``u_flux_sum1``
                                ``sum_alpha[19]``
=====================  =======  ================================================

Flat timing finds the partition's own worst path, with the same slack in all
four partitions. The top's tree adds 3.58 ns at the launch register and
3.24 ns at the capture register, and the difference comes back as
reconvergence pessimism (0.554 ns against 0.214 ns in the partition alone).

The worst path across the boundary is limited by clock skew between the
partitions and the top. The partition's flux register
is clocked at 6.554 ns and the top's flux sum register at 4.484 ns, so
2.07 ns of the period are lost before reconvergence pessimism gives 0.18 ns
back. The data path (9.20 ns) is the register's clock-to-output (0.98 ns), a
0.65 ns delay buffer (``clkdlybuf4s15_1``) on the partition's ``flux_data``
output, the 34-bit sum (its two largest stages are ``maj3`` carries of 1.04
and 1.05 ns) and two buffers (0.84 ns) to the sum register. All ten worst
boundary endpoints are flux sum bits of ``u_flux_sum1``. The partitions' clock
pins already hang from the root of the top's tree, so more margin would come
from clocking the flux sum registers later, as far as the paths that leave
them allow, or from a sum register placed beside its adder. Of the other
classes that the flat timing script measures at the same corner, the
gate-capture interface has +0.553 ns, less than the boundary, and the SRAM
half-cycle reads have +2.877 ns (run 33).

Cells and area per unit
-----------------------

The table counts standard cells by top-level instance, from the synthesized
netlist and from the placed design (partition run 26 and top run 27,
``scripts/unit_area.tcl`` on ``1_synth.odb`` and ``3_place.odb``; the same
script gave the same counts and areas on runs 30 and 31, whose synthesis and
placement the release build repeats).
Fill, tap and decap cells are left out. Cells without a unit's prefix (port,
repair, clock and tie cells, and what synthesis flattened) are counted as the
level's own. Flops count flip-flops and latches; scan replaces flops in the
floorplan step, so the placed area includes the scan flops. The estimates are
the plan's.

Partition (``bar_group``), estimate about 18,000 cells:

=======================  ===========  ===========  =========  ============  ==========
unit                     synth cells  synth flops  synth um2  placed cells  placed um2
=======================  ===========  ===========  =========  ============  ==========
``u_state_bank``         4,484        3,584        94,424     4,648         118,370
``u_first`` (2 copies)   4,872        326          38,277     4,682         38,805
``u_second`` (2 copies)  4,872        326          38,277     5,116         44,095
``u_factor_store``       2,157        972          30,040     2,188         36,659
``u_flux_accumulator``   1,233        137          10,835     1,198         11,884
``u_drive_history``      1,047        413          14,003     1,126         17,365
``u_coupling_buffer``    568          277          7,899      556           10,061
``u_sweep_control``      125          14           1,095      119           1,162
level's own              2,678        74           17,472     4,873         37,357
total                    22,036       6,123        252,322    24,506        315,758
=======================  ===========  ===========  =========  ============  ==========

The partition is 22% over its estimate at synthesis. Its largest part is the
state bank, whose 3,584 flops take 37% of the synthesized area.

Top level's own logic, estimate about 16,000 cells:

=========================  ===========  ===========  =========  ============  ==========  ===============
unit                       synth cells  synth flops  synth um2  placed cells  placed um2  estimate
=========================  ===========  ===========  =========  ============  ==========  ===============
``u_coupling_interp`` (4)  7,256        924          66,674     7,575         79,746      3,200
``u_stator_model``         5,997        711          52,578     6,358         64,915      4,500
``u_mech_model``           4,435        393          34,419     4,703         43,470      1,500
``u_config_parser``        3,597        873          40,144     3,845         50,286      1,700
``u_volt_seconds``         2,619        191          20,522     2,682         25,009      1,600
``u_flux_sum`` (4)         1,880        284          20,139     2,561         29,869      1,000
``u_dac_output``           346          65           3,586      405           4,735       (with flux sum)
``u_host_link``            991          594          22,813     976           26,612      1,500
``u_gate_interface``       395          131          4,716      394           5,764       400
``u_step_sequencer``       301          62           3,095      306           3,550       300
SRAM wrappers (6)          664          640          12,978     1,078         20,409      none
reset synchronizers (2)    8            4            138        9             194         none
level's own                683          139          7,655      7,161         65,221      none
total                      29,172       5,011        289,456    38,053        419,779     about 16,000
=========================  ===========  ===========  =========  ============  ==========  ===============

The top's own logic is 1.8 times its estimate at synthesis and 2.4 times once
placed. Four units make most of the difference:

* ``u_coupling_interp`` (+4,056 cells): each of the four copies holds both
  reads of a bar and forms two 18 x 6 products of the interpolation (the
  fraction in two halves), with 231 flops a copy.
* ``u_mech_model`` (+2,935): it has its own 18 x 18 carry-save multiplier for
  the torque products, and 32-bit speed, angle and friction words.
* ``u_config_parser`` (+1,897): the 17 run-time parameter words of 18 bits
  are held twice, as a shadow set and an active set, so that a set takes
  effect whole at a step start (review row R18), which is 612 flops.
* ``u_stator_model`` and ``u_volt_seconds`` (+1,497 and +1,019): each has its
  own 18 x 18 carry-save multiplier.

The flux sum stages with the DAC word add 1,226 cells, and the SRAM
wrappers' read capture registers, which the estimate leaves out, 664. The
host link is 509 cells below its estimate. From synthesis to placement the
level's own count grows by 6,478 cells: port buffers, the repair of slew,
load and setup, and most of the 1,218 buffers that cut nets longer than
400 um. The SRAM pin drivers count with their wrappers. Nothing was padded or
cut to move these figures.

Testbench and mutants
---------------------

The top-level testbench (``tb/rotor_engine_tb.sv``) compares every DAC word
and every host reply bit-exactly with the model's vectors in
``tests/cases/``. Sign-off runs it on the RTL and on the final netlist of each
level with these runs:

================  ==============================================================
level             runs (``+test=``)
================  ==============================================================
``bar_group``     workload, reset_main, saturation, decay, vstep, angle63,
                  factors, nu0, nl1, a0
``rotor_engine``  workload, config, reset_main, reset_host, reset_min_phases
                  (seed 7), packets_friction_start, stop_load_restart_windows,
                  angle63_reverse_ladder_a0, overrun, saturation, decay, vstep
================  ==============================================================

``angle63_reverse_ladder_a0`` runs ``angle63``, ``reverse``, ``ladder`` and
``a0`` in turn, each after a main reset, because sign-off takes at most twelve
runs. ``reverse`` is a negative-sequence volt-second step on a rotor held at
its negative speed clamp, so both voltage axes go negative. In the same way
``reset_min_phases`` runs ``reset_min`` and then ``reset_phases``,
``packets_friction_start`` runs ``packets`` and then ``friction_start``, and
``stop_load_restart_windows`` runs ``stop_load`` and then ``restart_windows``.
Each of these three cases can also be run alone by its own name.

===============  ===============================================================
case             what it checks
===============  ===============================================================
friction_start   A parameter packet that writes ``FRICTION`` alone while the
                 engine runs, with its checksum taken two cycles after a step
                 start and, in a second run, in the last cycle before a step
                 start. Both sets must take effect whole at the next step start,
                 so the speed read back after two more steps must equal the
                 model's. Status bit 3 and the time of its reply show from the
                 ports which step the checksum fell in.
restart_windows  STOP and RUN taken while the last step of a run still runs
                 (RUN at about cycle 85 of the step), with high gains and upper
                 gates whose on-cycles are scattered over each window. Every DAC
                 word of the new run, whose first step starts in the cycle after
                 the last DAC word, must equal the model's.
reset_phases     ``rst_n`` alone and ``host_rst_n`` alone, held for 128 ns and
                 falling at eight phases of ``host_clk``, while the host offers
                 words and takes a reply that has more words waiting.
                 ``host_in_ready`` and ``host_out_valid`` must be low at every
                 ``host_clk`` edge from the first one after the reset falls.
                 After a main reset the host holds a request over the
                 release, and both must stay low up to the second
                 ``host_clk`` edge after the third ``clk`` edge (Resets). The
                 eight releases lie 10 ns apart on the 80 ns in which the
                 edges of the two clocks repeat, and one that would fall
                 within 0.3 ns of a clock edge is taken 1 ns later.
===============  ===============================================================

The bench aims a checksum at a cycle of a step from the RUN latency that it
measures (Step sequence). Five ``host_clk`` periods are six ``clk`` periods, so at some
phases of ``host_clk`` a cycle cannot be reached and the nearest one is used.

Factor bit cases
~~~~~~~~~~~~~~~~

``nu0``, ``nl1`` and ``a0`` load their factor words into partition 0 and zero
into the others. In each, one low bit of one factor word is the only source of
the currents that reach the flux, so a fault in that bit changes many DAC
words, not one. The rotor stands, VA and VB are at full scale, and the gate
counts step to 140, 10, 10 at step 2 and hold. The coupling table of
quadrant 0 has bars 3 to 6 reversed, so at angle 0 every bar of the quadrant
has a positive alpha coupling and the step drives all seven bars the same way.

=====  =====  ==================================  ========================================
case   steps  factor word                         path to the flux
=====  =====  ==================================  ========================================
nu0    600    NU_0 entry 11 (word 15) is -402     a drive pump holds opd of d_1 at -2^17,
                                                  so j_1 of segment 0 gains 201 a step
                                                  (202 with bit 1 cleared), and an unstable
                                                  ladder on conductor 0 grows the difference
nl1    350    NL_1 entry 11 (word 27) is 512      a kick on conductor 0 saturates the
                                                  forward pass of segment 0, so j_1 of
                                                  segment 1 gains up to 256 a step, carried
                                                  to the flux by conductor 1
a0     300    A_0 entry 00 (word 4) is 8          the branch above segment 0 held at its
                                                  clamp adds 1024 a step to j_0 of
                                                  segment 0, carried by an unstable block
                                                  through NL_1 and conductor 1
=====  =====  ==================================  ========================================

``python3 model/fault_margin.py CASE WORD BIT CHANGE`` runs a case in the
model with and without one factor bit changed in partition 0. It fails below
100 differing DAC words or a flux operand difference of 4 LSB. The model tests
run it for the three cases, and for NU_0 bit 1 on ``ladder``, which must fail.
These cases load partition 0 alone, so they do not exercise partitions 1 to 3,
and their words are legal but describe no physical machine.

The NU_0 fault was out of reach of the earlier cases. Bit 1 changes the back
pass product of NU_0 entry 11 by one LSB only when opd of d_1, conductor 1, is
near its clamp of 2^17. In the standard-machine cases that operand stays at 11
or less, and in ``factors`` at 1331 or less, so the product never changes. In
``saturation`` it changes in 1373 of the 3780 bar steps of partition 0. There
j_1 of segment 0 gathers less than 900 LSB of difference, below the 2^14 that
the flux operand resolves, before it runs into its clamp near step 450, which
erases the difference.

Mutants
~~~~~~~

Sign-off's mutant check draws 30 mutants over all modules and 20 in control
logic at each level. On the benches above and the release build's netlists it
catches 29 of 30 at the partition (16 of 20 in control logic) and 29 of 30 at
the top (17 of 20). Release 1.0 left ten survivors, six at the partition and
four at the top, and caught two factor-bit mutants on one exact crossing
each. The three factor-bit mutants are now caught with margin:

=====  ================================================  ======  ==========================================
level  mutant                                            status  settled by
=====  ================================================  ======  ==========================================
part.  factor word 15 (NU_0 entry 11), bit 1 stuck at 0  caught  ``nu0``: 191 of 600 DAC words differ from
                                                                 step 289, flux operand by up to 48 LSB
part.  factor word 27 (NL_1 entry 11), bit 9 stuck at 0  caught  ``nl1``: 163 of 350 DAC words differ from
                                                                 step 187, flux operand by up to 21 LSB
top    factor word 4 (A_0 entry 00), bit 3 inverted      caught  ``a0`` in ``angle63_reverse_ladder_a0``:
                                                                 175 of 300 DAC words differ from step 125,
                                                                 flux operand by up to 38 LSB
=====  ================================================  ======  ==========================================

The counts come from ``model/fault_margin.py``, and the mutated RTL fails
first at the same steps. At the top, ``ladder`` still fails first on the
word 4 mutant inside the chained run. ``a0`` alone fails it from step 125,
which was seen in a run of the mutated bench by hand.

The other survivors are proved equivalent by formal runs in ``formal/``. Each
is a miter of the RTL and a copy with the sign-off mutant applied, which
``mutate.py`` writes from ``rtl/``, and both copies start from one arbitrary
state under reset. Each proof also runs a second, non-equivalent mutation,
which must fail. ``formal/run.sh LEVEL`` runs a level's proofs and fails on a
failed, undecided or timed-out proof. Sign-off's mutant check still lists
these mutants as survivors, because its own proof stops after about a minute.

=====  ==========================================  ======  ===========================================
level  survivor                                    status  settled by
=====  ==========================================  ======  ===========================================
part.  ``drive_advance`` also in ABOVE rounds      proved  ``drive_advance``: two partitions from
                                                           zeros, reset and scan enable free, abc
                                                           pdr, after ``bar_group_control`` and
                                                           ``drive_advance_helpers`` (LINK writes all
                                                           seven queue entries before DRIVE reads)
part.  coupling count no longer capped at seven    proved  ``coupling_cap``: k-induction on the
                                                   with a  coupling buffer, for at most seven words
                                                   gap     between clears. ``coupling_stream``
                                                           proves on ``coupling_interp`` that the top
                                                           sends exactly seven a step for starts at
                                                           least 21 cycles apart. That each start
                                                           finds the partition idle rests on the step
                                                           sequencer and is not proved.
part.  current ring 1 rotate enable stuck on       open    ``current_ring1`` passes (k-induction
                                                           lemmas, then abc pdr, scan enable low),
                                                           but its bad case timed out after 20
                                                           minutes without a verdict, so the proof
                                                           has not been seen to fail on a bad input
part.  scratch ring 3 and scratch ring 1 rotate    open    ``scratch_result_ring3`` and
       enables stuck on                                    ``scratch_operand_ring1`` do not close: pdr
                                                           gives no verdict within 20 minutes, and
                                                           k-induction finds an unreachable state
                                                           (FLUX with segment 3, then 1)
=====  ==========================================  ======  ===========================================

The partition's miter starts from zeros with a reset in the first cycle, as
sign-off's own proof does, reads undefined values as zero, and lets the
mutated copy share the original's multipliers, which is sound because the
output runs also prove the multiplier operands equal in both copies. Each
output run assumes the facts that its lemma runs prove, and the runner
fails unless every run gives its expected verdict. The facts about the
environment that the proofs assume (at most seven coupling words a step, and
the step contract of partition 3) lie inside the top, where sign-off's benches
may not look, so they are not bench assertions. They are proved instead on the
units that produce them, by ``coupling_stream`` on ``coupling_interp`` and by
``top_contract`` on the whole top, and each start finding the partition idle
is proved by neither. With the ring tasks, which
wait up to 20 minutes each, ``formal/run.sh bar_group`` takes about two
hours and exits non-zero on the three open ring tasks. CI runs the coupling
count tasks of the partition and every proof of the top.

=====  ======================================  ======  ============================================
level  survivor                                status  settled by
=====  ======================================  ======  ============================================
top    torque clamp sign                       proved  ``torque_clamp``, k-induction at depth 12,
                                                       with the product range of
                                                       ``multiplier_range`` (abc pdr)
top    ``flux_last`` of ``u_bar_group3``       proved  ``flux_last`` (abc pdr), under the step
       stuck at 1                                      contract that ``top_contract`` proves at
                                                       the top and the lockstep that ``lockstep``
                                                       proves
top    coupling count of ``u_bar_group0``      proved  ``coupling_count``, k-induction at depth 12
       not reset
top    ``magnitude_alpha`` loaded a slot       proved  ``magnitude_alpha``, k-induction at depth 12
       early
=====  ======================================  ======  ============================================

The torque proof takes the carry-save product to lie between -(2^34 - 2^17)
and 2^34, which ``multiplier_range`` proves for any 18-bit operands. With the
full 36-bit range the same proof fails. Partition 3 gets no step start and no
factor word from a step start until its flux pulse, and one stator word inside
each step (``top_contract``, in functional mode). Without that contract the
``flux_last`` miter fails. ``lockstep`` shows that two quadrants with the
top's shared inputs give the same read strobes, coupling pulses and flux
pulses after reset. The proofs model the clock gates as open, and the
``flux_last`` miter cuts the partition's datapath, which rests on the fact,
read from the RTL, that the two copies differ only in the line that feeds
``flux_accumulator.last``. Scan mode is not covered.
