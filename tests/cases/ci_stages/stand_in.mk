# Stand-ins for the CI stages

# Each stage waits a moment and passes, except those named in FAIL.
FAIL ?=
STAGES = function model-test place check-floorplan early final check-final layout-checks check-cases \
         gating xcheck reset-random idle-gates scan-flush equivalence-final

.PHONY: $(STAGES)
$(STAGES):
	@echo "stand-in for $@"
	@sleep 1
	@test -z "$(filter $@,$(FAIL))" || { echo "$@ fails on purpose"; exit 1; }
