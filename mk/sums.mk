# Stage sums

# Sums of each stage's output of both revisions, for comparing a rebuild
# with the reference in the hand-off notes (Reference databases)
SUM_FILES := $(foreach dir,build/flow build/flow_b,$(addprefix $(dir)/,synth.v *.odb *.def *.spef final.gds))

.PHONY: sums
sums:
	@for file in $(wildcard $(SUM_FILES)); do sha256sum $$file; done
