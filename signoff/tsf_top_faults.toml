# PLANTED FAULTS
[[fault]]
patch = "tests/faults/gate_before_credits.patch"
fails = "bench:run/test=backpressure"

[[fault]]
patch = "tests/faults/gate_closes_at_reset_release.patch"
fails = "bench:run/test=reset_core"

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
