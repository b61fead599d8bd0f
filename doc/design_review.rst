Design review
=============

The plan of the rotor engine was reviewed before design work, from the
requirements and the plan alone. A second set of cases was raised later by
reading the plan and the requirements again. Each row gives the failing case,
its severity, the fix that the specification now carries (or the reason for
none), and the test or run that covers it. The status column says what has
been run on the design as it stands, with its commit. Bench and model
results come from CI on the RTL of b65e16b, which the release build (runs 32
and 33, built from ``ce6c286``) kept; its gate-level simulation passes the
bench on both final netlists.

Bench runs are named by their ``+test=`` argument of the top-level testbench.
Model tests are in ``model/test_model.py``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - Rounding the state to 18 bits stops slow currents from decaying. A
       current of 4,000 LSB with a history factor of 1 - 1.0e-4 rounds back
       to 4,000.
     - serious
     - The partition solves for the increment and keeps 32-bit segment
       currents, with their 18 most significant bits as operands.
     - model test ``test_free_decay_follows_exponential``, bench run ``decay``
     - passes at b65e16b (model tests and RTL bench)
   * - R2
     - The stator current misses the rotor's reply for a whole step, so a
       volt-second step gives 7% of the correct first-step change.
     - serious
     - The stator model solves with the transient inductance
       (L_s + K)^-1, with K loaded as parameters.
     - model test ``test_volt_second_step_gives_transient_current``, bench run ``vstep``
     - passes at b65e16b (model tests and RTL bench)
   * - R3
     - The block pivots D_k were undefined, and D_k = T_k,k gives a wrong
       solution for two segments.
     - minor
     - The specification states D_k = T_k,k - T_k,k-1 D_k-1^-1 T_k-1,k.
     - model test ``test_factors_match_direct_solve`` (S = 4, 5, 6) and ``test_diagonal_pivots_are_caught``
     - passes at b65e16b (model tests and RTL bench)
   * - R4
     - The 24-bit stator current does not fit an 18-bit operand.
     - minor
     - Each drive product uses two partial products, counted in phase D of
       the partition schedule.
     - bench run ``workload`` (``step_cycles``), bench run ``saturation``
     - passes at b65e16b (model tests and RTL bench)
   * - R5
     - Some SRAM pins are not on the sides the plan first gave.
     - minor
     - The floorplan places port 0 drivers in a strip on the west edge and
       leaves routing gaps above and below each SRAM.
     - floorplan check after placement, driver within 30 um of each address
       and write-mask pin
     - passes on the routed top of release run 33 (``ce6c286``): worst 19.2 um
   * - R6
     - A reset of one side alone corrupts both FIFOs.
     - serious
     - Either reset empties both FIFOs, through synchronized flags and a
       synchronous clear on the other side.
     - bench runs ``reset_min``, ``reset_main``, ``reset_host``
     - passes at b65e16b (model tests and RTL bench)
   * - R7
     - A host reset or a truncated packet leaves the parser out of frame.
     - serious
     - Sync code, length, checksum, a 1,024-cycle quiet time-out with an
       error reply, and a host reset aborts the packet.
     - bench run ``packets``
     - passes at b65e16b (model tests and RTL bench)
   * - R8
     - A load that follows a stop lands inside the running step.
     - serious
     - Tables and factors are written only while idle. A load after STOP
       waits for the step to end.
     - bench run ``stop_load``
     - passes at b65e16b (model tests and RTL bench)
   * - R9
     - Angle index 63 reads the next bar's word.
     - minor
     - The upper point is {bar, (a + 1) mod 64}.
     - bench run ``angle63``
     - passes at b65e16b (model tests and RTL bench)
   * - R10
     - An overrun starts the next step over the running one.
     - minor
     - The start is held until the step is done, and a sticky bit is set.
     - bench run ``overrun``
     - passes at b65e16b (model tests and RTL bench)
   * - R11
     - The spine could not carry the north-south traffic.
     - serious
     - Flux is summed in a chain beside the partitions, and the
       configuration bus is narrow.
     - the top's global route with its congestion map
     - passes: no global route overflow with a 530 um spine and a 600 um
       south band (runs 20 to 22, 25, 27, 31 and release run 33 at
       ``ce6c286``; 48,027 in run 15 with 250 um)
   * - R12
     - The macro interface fails hold at the fast corner.
     - serious
     - The macro's fast view gives a minimum clock-to-output and hold time,
       and hold buffers are allowed on those pins.
     - sign-off and flat timing at the fast corner, both modes
     - passes on release run 33 (``ce6c286``): sign-off hold +0.048 ns at
       the fast corner in both modes; flat timing hold at the fast corner
       +0.095 ns at the gate_capture interface and +0.192 ns at the SRAM
       inputs (run 20 had missed an SRAM address by 0.025 ns, run 21 three
       coupling paths by 0.023 ns)
   * - R13
     - SRAM address pins cannot meet their 40 ps slew limit from far away.
     - serious
     - A strong driver within about 30 um of every address and write-mask
       pin. A pin that no cell can meet is listed as a macro pin with the
       SDC's limit.
     - electrical check at the slow corner
     - passes: drivers placed within 30 um (worst 19.2 um, release run 33
       at ``ce6c286``); the electrical check holds the 128 listed pins to
       0.75 ns and none of them misses, nor any other pin (run 27 had left
       73 slow-corner slew misses elsewhere, which the third top repair
       round removed)
   * - R14
     - The table SRAMs had no routing room on their south side.
     - minor
     - The south band is 600 um high with a 20 um gap below each table SRAM
       and 100 um between them.
     - the top's global and detailed route
     - passes: global route without overflow and detailed route with no
       violations (runs 20 to 22, 25, 27, 31 and release run 33 at
       ``ce6c286``)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R15
     - With branch currents and a block-diagonal R, a constant drive leaves
       all current in the air-gap segment, so the deep-bar effect is lost,
       and the model and its direct-solve check share the error.
     - serious
     - The state is in loop currents, with block-diagonal leakage and
       block-tridiagonal resistance. The history pass takes two products per
       segment, so the step closes in 150 cycles only at S = 4.
     - model test ``test_constant_drive_spreads_by_conductance``
     - passes at b65e16b (model tests and RTL bench)
   * - R16
     - A reset of one domain clears FIFO flops asynchronously inside the
       other domain's setup window.
     - serious
     - Each side clears its own pointers synchronously once it sees the
       peer's flag fall through a synchronizer. The Gray pointers cross
       through three stages, so the flag is always seen first.
     - bench runs ``reset_min``, ``reset_main``, ``reset_host``; the
       crossing check after layout
     - bench and unit bench pass at 884f515; crossing check passes on the
       routed top (runs 21, 22, 25, 27, 31 and release run 33 at
       ``ce6c286``)
   * - R17
     - After a main reset, payload can be taken for a header, overwrite a
       kept table and hang the link.
     - serious
     - After a main reset the parser discards words until the link has been
       quiet for 1,024 cycles, and a packet in progress is aborted with
       TIMEOUT after 1,024 quiet cycles.
     - bench runs ``reset_main``, ``packets``
     - passes at b65e16b (model tests and RTL bench)
   * - R18
     - Run-time parameters can take effect half-updated, or from a packet
       that is then rejected.
     - serious
     - A parameter set takes effect whole, at the first step start after its
       checksum passes, and is discarded on an error, a time-out or a host
       reset.
     - bench runs ``packets``, ``reset_host``
     - passes at b65e16b (model tests and RTL bench)
   * - R19
     - A load that arrives before the engine is idle is either lost or
       blocks the stop command.
     - serious
     - After a STOP a load is held until the step is done. Without a STOP the
       load is consumed, discarded and answered with BUSY.
     - bench run ``stop_load``
     - passes at b65e16b (model tests and RTL bench)

Findings from the design work
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R20
     - With C below 2^-7, couplings below 2 and G below 2, the loadable
       machine has \|K\| of at most about 0.44 and L_s + K of at least 0.5, so
       its leakage coefficient is at least about 0.5. A machine with the
       review's 0.07 does not fit the formats.
     - serious
     - C moves to a scale of 2^-20, K to 2^-14 and G to 2^-12, in the same
       18-bit words, and the drive operand opu to 2^-17, so that it clamps a
       linkage change at 1.0 per-unit per step instead of 0.125. A low-leakage
       machine with a leakage coefficient of 0.070 (K_00 = -0.78, G_00 = 16.9)
       is added beside the standard one. The factor program refuses factors
       that do not fit.
     - model tests ``test_factors_match_direct_solve``,
       ``test_volt_second_step_gives_transient_current`` and
       ``test_oversized_factors_are_refused``, bench run ``vstep`` (its second
       case, ``leakage``)
     - passes at b65e16b (model tests and RTL bench)
   * - R21
     - In the model's own machine NL_k = -B_k and NU_k = A_k hold exactly,
       so a swap of those factor addresses in the RTL would pass every
       physical test case.
     - minor
     - The ``saturation`` case loads distinct synthetic factor words.
     - bench run ``saturation``
     - passes at b65e16b (model tests and RTL bench)

Mutant survivors
----------------

Sign-off's mutant check left ten survivors and two narrow catches on release
1.0. Each row gives the case that no test reached, and what now settles it.
Proofs run with ``formal/run.sh LEVEL`` on the RTL of b65e16b, bench cases
with sign-off's mutant check on the release build's netlists.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - M1
     - Factor word 15 (NU_0 entry 11), bit 1 stuck at 0, changes the drive
       by one LSB only near the operand clamp, and no case grew that to the
       flux output's bits.
     - serious
     - A case whose only flux source is that bit, held at the clamp by a
       drive pump and grown by an unstable ladder.
     - bench run ``nu0``, ``model/fault_margin.py``
     - caught: 191 of 600 DAC words differ
   * - M2
     - Factor word 27 bit 9 and factor word 4 bit 3 were caught on one exact
       crossing each, so a change of case values could revive them.
     - minor
     - Cases whose only flux source is each bit.
     - bench runs ``nl1`` and ``a0`` (inside
       ``angle63_reverse_ladder_a0`` at the top)
     - caught: 163 and 175 DAC words differ
   * - M3
     - ``drive_advance`` also fires in ABOVE rounds.
     - minor
     - None needed: LINK writes all seven queue entries before DRIVE reads
       them.
     - proof ``drive_advance`` with its lemma runs
     - proved equivalent
   * - M4
     - The coupling count is no longer capped at seven.
     - minor
     - None needed while at most seven words come a step.
     - proofs ``coupling_cap`` and ``coupling_stream``
     - proved, except that each step start finds the partition idle, which
       rests on the step sequencer
   * - M5
     - The three ring rotate enables stuck on.
     - minor
     - None needed if they add whole turns of a seven-word ring.
     - proofs ``current_ring1``, ``scratch_result_ring3``,
       ``scratch_operand_ring1``
     - open: the first passes but its bad case times out after 20 minutes,
       the other two do not close
   * - M6
     - The torque clamp's sign bit stuck at 1.
     - minor
     - None needed: the difference of two 18 x 18 products, shifted by 4,
       never reaches the clamp.
     - proofs ``multiplier_range`` and ``torque_clamp``
     - proved equivalent
   * - M7
     - ``flux_last`` of ``u_bar_group3`` stuck at 1.
     - minor
     - None needed: the flux sum stage takes partition 3's word only after
       bar 6.
     - proofs ``flux_last``, ``top_contract`` and ``lockstep``
     - proved equivalent
   * - M8
     - The coupling count of ``u_bar_group0`` is never reset.
     - minor
     - None needed: the step start that sets busy clears it before it is
       read.
     - proof ``coupling_count``
     - proved equivalent
   * - M9
     - ``magnitude_alpha`` is loaded a slot early.
     - minor
     - None needed: the alpha flux does not change between slots 5 and 6.
     - proof ``magnitude_alpha``
     - proved equivalent
