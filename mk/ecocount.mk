# ECO size

ECO_COUNT_BEFORE ?= build/flow/final.odb
ECO_COUNT_AFTER ?= build/flow_b/final.odb

.PHONY: eco-count test-eco-count

# Cells that revision B's ECO added, resized or moved on the routed
# revision A database, at most 300; the list of changed cells goes to
# build/eco_count/changed.tsv (for the ECO picture)
eco-count:
	@mkdir -p build/eco_count
	ECO_COUNT_LIST=build/eco_count/changed.tsv BEFORE_ODB=$(ECO_COUNT_BEFORE) AFTER_ODB=$(ECO_COUNT_AFTER) openroad -no_init -no_splash -threads 4 -exit scripts/eco_count.tcl

# The count must pass 300 moved cells and fail 301
test-eco-count:
	tests/eco_count/run.sh build/flow/place.odb build/eco_count/tests

# Revisions A1 and B1: nothing added, removed, resized or moved against
# the parent's released database, and the spares that the fix rewired
.PHONY: eco-count-a1 eco-count-b1
eco-count-a1 eco-count-b1: eco-count-%1:
	@mkdir -p build/eco_count
	ECO_COUNT_METAL_ONLY=1 BEFORE_ODB=$(if $(filter a,$*),build/flow,build/flow_b)/final.odb AFTER_ODB=build/flow_$*1/final.odb \
		openroad -no_init -no_splash -threads 4 -exit scripts/eco_count.tcl
