Two or three bins in flight
===========================

The plan had each lane interleave two bins: a bin runs 192 steps, and in every
96-cycle period the lane executes the young bin's step t and the old bin's step
t+96. The schedule generator (``model/mwf_schedule.py``) could not place the
noise program that way.

Cause
-----

On its own the noise bin needs 176 steps to its output with the exponent scan in
place. Its 91 products have to take 91 of the 96 multiplier slots of a period
when two noise bins run side by side, so the idle slots of one half must be
exactly the busy slots of the other. The G and Q sums sit at steps 11 to 37,
right after the loads, and the V and T4 block (28 products) cannot start before
the P update ends at about step 103, so it lands on residues 7 to 40, the same
slots. Moving it far enough to clear them needs about 210 steps. The search
results, before any change:

=========================  ==========================
configuration              result
=========================  ==========================
2 contexts, period 96      no placement
2 contexts, period 108     no placement
2 contexts, period 112     fits, y at step 217 of 223
3 contexts, period 96      multiplier fits; with the one-term scan 36 of 37 sums place
=========================  ==========================

The finding that two contexts do not fit comes from a heuristic search, not a
proof, and is kept as a test in ``tests/model``.

Fix
---

Three bins in flight (288 steps), and an exponent scan that reads two terms a
step. The one-term scan was as busy as the multiplier (91 of 96 slots), and the
two could not be scheduled together. The preset step after a failed diagonal
was replaced by writing P0 at the stores and forcing w = 0, which removes a
wait from the chain. With these, the first search succeeds: y at step 233 in
both programs, multiplier on 91 of 96 slots, scan on 59.

The cost is a third working store, which the first synthesis showed to be far
too large (``first_synthesis.rst``).
