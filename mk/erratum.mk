# Erratum of revisions A and B on every level

# The directed cases of design review V4, the long-name hit, the access
# held through presetn, the schema writes that meet a record in flight and
# the nested close that reaches the variant size limit, on the released
# revisions and on revisions A1 and B1. A and B fail them, which is their
# erratum.
ERRATUM_LEVELS := vse vse_b vse_a1 vse_b1
ERRATUM_TARGETS := $(addprefix erratum-,$(ERRATUM_LEVELS))

.PHONY: erratum $(ERRATUM_TARGETS)

$(ERRATUM_TARGETS): erratum-%: eco-src
	tests/erratum/run.sh $*

# Run every level, then print the verdicts, and fail if any level failed
erratum: eco-src
	@failed=""; \
	for level in $(ERRATUM_LEVELS); do \
		tests/erratum/run.sh $$level || failed="$$failed $$level"; \
	done; \
	echo; \
	printf 'erratum: %-8s %s\n' level verdict; \
	for level in $(ERRATUM_LEVELS); do \
		printf 'erratum: %-8s %s\n' $$level "$$(cat build/erratum/$$level/verdict 2>/dev/null || echo 'FAIL, no verdict')"; \
	done; \
	if [ -n "$$failed" ]; then echo "erratum: failed:$$failed"; exit 1; fi; \
	echo "erratum: every level passed"

# The cases must fail on the released revisions, by their verdicts and not
# by a build failure, and pass on revisions A1 and B1
.PHONY: test-erratum
test-erratum: eco-src
	@status=0; \
	for level in vse vse_b; do \
		tests/erratum/run.sh $$level > /dev/null; \
		if grep -q '^FAIL, [0-9]* of [0-9]* cases:' build/erratum/$$level/verdict; then \
			echo "test-erratum: $$level fails the cases, as it must ($$(cat build/erratum/$$level/verdict))"; \
		else \
			echo "test-erratum: $$level: $$(cat build/erratum/$$level/verdict 2>/dev/null || echo no verdict), FAIL"; status=1; \
		fi; \
	done; \
	for level in vse_a1 vse_b1; do \
		tests/erratum/run.sh $$level > /dev/null || status=1; \
		echo "test-erratum: $$level: $$(cat build/erratum/$$level/verdict 2>/dev/null || echo no verdict)"; \
	done; \
	exit $$status
