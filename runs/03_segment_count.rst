Segment count
=============

``SEGMENTS`` is set to the value whose partition comes nearest 18,000 cells
while the step closes within 150 cycles. The partition was synthesized alone
with Yosys (``read_slang -G SEGMENTS=N``, ``synth -flatten``, mapped to the
slow-corner Liberty, no scan), and the step length comes from the RTL's
schedule.

=========  ===========  ==============  =================  =======================
S          cells        area (um2)      partition step     step_cycles
=========  ===========  ==============  =================  =======================
4          18,382       216,853         118 cycles         134 (bench, workload)
5          20,360       247,988         146 cycles         162 (computed)
=========  ===========  ==============  =================  =======================

The partition needs 28 S + 6 cycles from ``step_start`` to ``flux_valid``,
because the loop-current form takes two history products per segment. The top
then needs 16 cycles for the flux sum, torque, speed, angle and the DAC word.
At S = 5 the step would take 162 cycles, which is over 150, so S = 4 is the
only count that closes. S = 6 was linted but neither synthesized nor
simulated. The S = 5 step length is computed from the schedule and was not
run on the bench, because the bench cannot override the parameter.

The flow's own synthesis of the partition at S = 4, with the prefix adders
and hierarchy kept, gives 21,915 cells (251,517 um2) before scan. The top's
own logic, with the partitions and macros as black boxes, gives 30,116 cells
(287,756 um2), against the plan's estimate of 16,000.
