# Fill broadcast to wake latency

.PHONY: wake wake-fault

# Run the bench's tests with a monitor on the broadcast at the slices' pins
wake:
	tests/wake/run.sh check

# Tighten the limit to 2 cycles, then cut one slice's wakes, and expect the monitor to fail both runs
wake-fault:
	tests/wake/run.sh fault
