# Bad input for scripts/mutant_proofs.tcl: lane 2's sign bit, margin_last[11], stuck at 0 in the same
# comparator, which changes room_ok[2], so the proof of mutant 24 must fail (make mutant-proofs-bad).
dict set mutant bit 3
