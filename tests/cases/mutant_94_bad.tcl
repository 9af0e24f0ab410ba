# Bad input for scripts/mutant_proofs.tcl: the load enable of u_setup.carry_negative stuck at 0, so the
# walker takes a stale carry and the proof of mutant 94 must fail (make mutant-proofs-bad).
dict set mutant value 0
