# PLANTED FAULTS
[[fault]]
patch = "tests/faults/gate_before_credits.patch"
fails = "bench:run/test=backpressure"

# A slice left in reset by a gate that closes early is released by its first
# gated edge and changes no port, so only the gate hold check, which reads
# the clock control's enables, shows it.
[[fault]]
name = "gate_closes_at_reset_release"
patch = "tests/faults/gate_closes_at_reset_release.patch"
command = "make THREADS=2 check-gate-hold"
says = "GATE HOLD FAIL"

[[fault]]
patch = "tests/faults/second_ring_packet.patch"
fails = "bench:run/test=ring"

# Both crossing faults leave an unknown in the ring stop's hold loops, which
# only the four-state run of the synthesized netlists shows.
[[fault]]
name = "ring_reset_core_half"
patch = "tests/faults/ring_reset_core_half.patch"
command = "make THREADS=2 synth-tsf_slice synth-tsf_top check-four-state-netlist"
says = "FOUR STATE FAIL"

[[fault]]
name = "gate_ignores_ring_reset"
patch = "tests/faults/gate_ignores_ring_reset.patch"
command = "make THREADS=2 synth-tsf_slice synth-tsf_top check-four-state-netlist"
says = "FOUR STATE FAIL"
