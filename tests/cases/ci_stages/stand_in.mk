# Stand-ins for the CI stages

# Each stage waits a moment and passes, except those named in FAIL.
FAIL ?=
STAGES = eco1-src eco2-src compact-place compact eco2 function compact-check-cases eco2-equivalence \
         eco2-layout-checks eco2-clock-slew eco2-scan-flush eco2-gating eco2-check-final eco2-xcheck \
         eco2-reset-random eco2-idle-gates model-test compact-early compact-check

.PHONY: $(STAGES)
$(STAGES):
	@echo "stand-in for $@"
	@sleep 1
	@test -z "$(filter $@,$(FAIL))" || { echo "$@ fails on purpose"; exit 1; }
