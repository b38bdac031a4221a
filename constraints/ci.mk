# ------------------------------------------------------------------------------
# ci.mk  Landing checks run by make ci
# ------------------------------------------------------------------------------

SIGNOFF_CONFIG := signoff/frogmouth.toml
CI_CHECKS      := lock,design,bench,coverage,mutants
CI_PLACED       = $(FLOW_BUILD)/place.odb

.PHONY: ci ci-signoff ci-early

ci: ci-signoff ci-flow ci-early check-floorplan memory-reset memory-reset-bad tm2-space-bad

ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS)

ci-early: ci-flow
	signoff run $(SIGNOFF_CONFIG) --early $(CI_PLACED)
