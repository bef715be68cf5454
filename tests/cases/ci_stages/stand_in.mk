# Stand-ins for the CI stages

# Each stage waits a moment and passes, except those named in FAIL.
FAIL ?=
STAGES = eco1-src compact-place compact function compact-check-cases compact-equivalence compact-layout-checks \
         compact-clock-slew compact-scan-flush compact-gating compact-check-final compact-xcheck \
         compact-reset-random compact-idle-gates model-test compact-early compact-check

.PHONY: $(STAGES)
$(STAGES):
	@echo "stand-in for $@"
	@sleep 1
	@test -z "$(filter $@,$(FAIL))" || { echo "$@ fails on purpose"; exit 1; }
