# Severn-VSE build

SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

BUILD := build/flow
STAMPS := $(BUILD)/stamps
THREADS := 8
RTL := $(sort $(wildcard rtl/*.v))
ECO_SRC := build/eco_src
OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
# Time and peak memory of a stage whose tool does not report them
# (KLayout), appended to its log
measure = /usr/bin/time -a -o $(1) -f '$(notdir $(1)): %e s, peak memory %M kB'
uppercase = $(subst a,A,$(subst b,B,$(1)))
PROGRESS := { grep --line-buffered -E '^(synth|floorplan|pdn|scan|gpl|stitch|place|cts|restitch|postcts|grt|drt|eco|eco_b|eco_extract|eco_v4|eco_v4_route|eco_v4_final|eco_v4_timing|netlist|final|views):|ERROR|Error' || true; }

.PHONY: synth floorplan pdn scan gpl stitch place cts restitch postcts grt drt eco final gds views layout ci ci-bench ci-flow ci-early check-floorplan test-check-floorplan FORCE

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
pdn: $(BUILD)/pdn.odb
scan: $(BUILD)/scan.odb
gpl: $(BUILD)/gpl.odb
stitch: $(BUILD)/stitch.odb
place: $(BUILD)/place.odb
cts: $(BUILD)/cts.odb
restitch: $(BUILD)/restitch.odb
postcts: $(BUILD)/postcts.odb
grt: $(BUILD)/grt.odb
drt: $(BUILD)/drt.odb
eco: $(BUILD)/eco.odb
final: $(BUILD)/final.odb
gds: $(BUILD)/final.gds
views: $(BUILD)/views/vse.spef $(foreach corner,slow typical fast,$(BUILD)/views/vse_$(corner).lib)
layout: gds views

# Stamps change only with the content behind them, so a rewritten file with
# the same content does not start the next stage again
define content_stamp
	@mkdir -p $(@D)
	@{ echo $(1); cat $(1); } | md5sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# Scripts, constraints and the scripts of checks by content as well: each
# has a stamp under $(STAMPS)/src that changes only with what the file holds
src = $(patsubst %,$(STAMPS)/src/%.md5,$(1))
$(STAMPS)/src/%.md5: % FORCE
	$(call content_stamp,$<)

$(STAMPS)/rtl.md5: FORCE
	$(call content_stamp,$(RTL))

# Detailed routing takes its own thread count from the settings. Its
# resident memory rose from 3 GB to 48 GB over the first two iterations at
# 10 and at 12 threads. Freed memory that glibc keeps is the suspected
# cause. Four malloc arenas made pin access five times slower, so the
# router and the ECO session run with a fixed mmap threshold instead,
# which returns large blocks on free; the run records give the peak.
ROUTE_ENV := MALLOC_MMAP_THRESHOLD_=131072

# Stages of a whole layout: folder (1), revision (2), the functional
# constraints that its sessions read (3) and the further constraints that
# its repair sessions read (4). Each stage starts from the stamp of the one
# before, so a rewritten database with the same content does not start the
# next stage again.
define layout_stages
$(foreach stage,synth,$(1)/stamps/$(stage).md5): $(1)/stamps/%.md5: $(1)/%.v
	$$(call content_stamp,$$<)

$(foreach stage,floorplan pdn scan gpl stitch place cts restitch postcts grt drt eco,$(1)/stamps/$(stage).md5): $(1)/stamps/%.md5: $(1)/%.odb
	$$(call content_stamp,$$<)

$(1)/floorplan.odb: $(1)/stamps/synth.md5 $(call src,flow/floorplan.tcl flow/settings.tcl $(3))
	REVISION=$(2) $(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(1)/floorplan.log | $(PROGRESS)

$(1)/pdn.odb: $(1)/stamps/floorplan.md5 $(call src,flow/pdn.tcl flow/settings.tcl)
	REVISION=$(2) $(OPENROAD) flow/pdn.tcl 2>&1 | tee $(1)/pdn.log | $(PROGRESS)

$(1)/scan.odb: $(1)/stamps/pdn.md5 $(call src,flow/scan.tcl flow/settings.tcl)
	REVISION=$(2) $(OPENROAD) flow/scan.tcl 2>&1 | tee $(1)/scan.log | $(PROGRESS)

$(1)/gpl.odb: $(1)/stamps/scan.md5 $(call src,flow/gpl.tcl flow/settings.tcl $(3))
	REVISION=$(2) $(OPENROAD) flow/gpl.tcl 2>&1 | tee $(1)/gpl.log | $(PROGRESS)

$(1)/stitch.odb: $(1)/stamps/gpl.md5 $(call src,flow/stitch.tcl flow/settings.tcl)
	REVISION=$(2) $(OPENROAD) flow/stitch.tcl 2>&1 | tee $(1)/stitch.log | $(PROGRESS)

$(1)/place.odb: $(1)/stamps/stitch.md5 $(call src,flow/place.tcl flow/settings.tcl $(3))
	REVISION=$(2) $(OPENROAD) flow/place.tcl 2>&1 | tee $(1)/place.log | $(PROGRESS)

$(1)/cts.odb: $(1)/stamps/place.md5 $(call src,flow/cts.tcl flow/clock_balance.tcl flow/settings.tcl $(3))
	REVISION=$(2) $(OPENROAD) flow/cts.tcl 2>&1 | tee $(1)/cts.log | $(PROGRESS)

$(1)/restitch.odb: $(1)/stamps/cts.md5 $(call src,flow/restitch.tcl flow/settings.tcl $(3))
	REVISION=$(2) $(OPENROAD) flow/restitch.tcl 2>&1 | tee $(1)/restitch.log | $(PROGRESS)

$(1)/postcts.odb: $(1)/stamps/restitch.md5 $(call src,flow/postcts.tcl flow/hold_classes.tcl flow/settings.tcl $(3)) $(call src,$(4))
	REVISION=$(2) $(OPENROAD) flow/postcts.tcl 2>&1 | tee $(1)/postcts.log | $(PROGRESS)

$(1)/grt.odb: $(1)/stamps/postcts.md5 $(call src,flow/grt.tcl flow/clock_balance.tcl flow/hold_classes.tcl flow/settings.tcl $(3)) $(call src,$(4))
	REVISION=$(2) $(OPENROAD) flow/grt.tcl 2>&1 | tee $(1)/grt.log | $(PROGRESS)

$(1)/drt.odb: $(1)/stamps/grt.md5 $(call src,flow/drt.tcl flow/settings.tcl)
	REVISION=$(2) $(ROUTE_ENV) $(OPENROAD) flow/drt.tcl 2>&1 | tee $(1)/drt.log | $(PROGRESS)

$(1)/drt.spef: $(1)/stamps/drt.md5 $(call src,flow/eco_extract.tcl flow/extract.tcl flow/settings.tcl)
	REVISION=$(2) ROUTED_DB=drt $(OPENROAD) flow/eco_extract.tcl 2>&1 | tee $(1)/eco_extract.log | $(PROGRESS)

$(1)/eco_placed.odb: $(1)/drt.spef $(call src,flow/eco_repair.tcl flow/slew_repair.tcl flow/eco_common.tcl flow/hold_classes.tcl flow/settings.tcl $(3)) $(call src,$(4))
	REVISION=$(2) $(OPENROAD) flow/eco_repair.tcl 2>&1 | tee $(1)/eco_repair.log | $(PROGRESS)

$(1)/eco_routed.odb: $(1)/eco_placed.odb $(call src,flow/eco_route.tcl flow/settings.tcl)
	REVISION=$(2) $(ROUTE_ENV) $(OPENROAD) flow/eco_route.tcl 2>&1 | tee $(1)/eco_route.log | $(PROGRESS)

$(1)/eco.odb: $(1)/eco_routed.odb $(call src,flow/eco_extract.tcl flow/eco.tcl flow/eco_common.tcl flow/vt_swap.tcl flow/hold_classes.tcl flow/extract.tcl flow/settings.tcl $(3)) $(call src,$(4))
	REVISION=$(2) ROUTED_DB=eco_routed $(OPENROAD) flow/eco_extract.tcl 2>&1 | tee $(1)/eco_routed_extract.log | $(PROGRESS)
	REVISION=$(2) $(OPENROAD) flow/eco.tcl 2>&1 | tee $(1)/eco.log | $(PROGRESS)

$(1)/final.odb: $(1)/stamps/eco.md5 $(call src,flow/final.tcl flow/settings.tcl)
	REVISION=$(2) $(OPENROAD) flow/final.tcl 2>&1 | tee $(1)/final.log | $(PROGRESS)

$(1)/views/vse.spef: $(1)/final.odb $(call src,flow/views.tcl flow/extract.tcl $(3))
	@mkdir -p $$(@D)
	REVISION=$(2) $(OPENROAD) flow/views.tcl 2>&1 | tee $(1)/views.log | $(PROGRESS)

$(1)/views/vse_%.lib: $(1)/views/vse.spef $(call src,flow/views_lib.tcl)
	REVISION=$(2) VIEW_CORNER=$$* $(OPENROAD) flow/views_lib.tcl 2>&1 | tee $(1)/views_$$*.log | $(PROGRESS)
endef

# Revision A from the released RTL
$(BUILD)/synth.v: $(STAMPS)/rtl.md5 $(call src,flow/synth.tcl) $(call src,flow/settings.tcl)
	@mkdir -p $(@D)
	yosys -q -c flow/synth.tcl -l $(BUILD)/synth.log | $(PROGRESS)

$(eval $(call layout_stages,$(BUILD),A,constraints/func.sdc constraints/func_common.sdc))

# Revision B: the functional ECO on revision A's routed database. The
# miter of both synthesized netlists gives the changed endpoints, the ECO
# session copies their cones into the database, the routing session routes
# the design again on its guides, and flavour swaps repair the timing.
# ECO_B_INPUT can name another database to start from.
BUILD_B := build/flow_b
ECO_B_INPUT ?= $(BUILD)/final.odb
.PHONY: synth_b eco_b final_b gds_b
synth_b: $(BUILD_B)/synth.v
eco_b: $(BUILD_B)/eco_b.odb
final_b: $(BUILD_B)/final.odb
gds_b: $(BUILD_B)/final.gds

$(BUILD_B)/synth.v: $(STAMPS)/rtl.md5 $(call src,flow/synth.tcl) $(call src,flow/settings.tcl)
	@mkdir -p $(@D)
	REVISION=B yosys -q -c flow/synth.tcl -l $(BUILD_B)/synth.log | $(PROGRESS)

$(BUILD_B)/eco_b_changed.txt: $(BUILD)/synth.v $(BUILD_B)/synth.v $(call src,flow/eco_b_miter.tcl) $(call src,flow/eco_b_prove.tcl) $(call src,flow/netlist.tcl) $(call src,flow/settings.tcl)
	$(OPENROAD) flow/eco_b_miter.tcl 2>&1 | tee $(BUILD_B)/eco_b_miter.log | $(PROGRESS)
	yosys -q -c flow/eco_b_prove.tcl -l $(BUILD_B)/eco_b_prove.log | $(PROGRESS)

$(BUILD_B)/eco_b_placed.odb: $(ECO_B_INPUT) $(BUILD_B)/eco_b_changed.txt $(call src,flow/eco_b.tcl) $(call src,flow/eco_common.tcl) $(call src,flow/eco_b_netlist.tcl) $(call src,flow/netlist.tcl) $(call src,flow/settings.tcl)
	ECO_B_INPUT=$(ECO_B_INPUT) $(OPENROAD) flow/eco_b.tcl 2>&1 | tee $(BUILD_B)/eco_b.log | $(PROGRESS)

$(BUILD_B)/eco_b_routed.odb: $(BUILD_B)/eco_b_placed.odb $(call src,flow/eco_route.tcl) $(call src,flow/eco_common.tcl) $(call src,flow/slew_repair.tcl) $(call src,flow/hold_classes.tcl) $(call src,flow/settings.tcl) $(call src,constraints/func.sdc constraints/func_common.sdc)
	REVISION=B $(ROUTE_ENV) $(OPENROAD) flow/eco_route.tcl 2>&1 | tee $(BUILD_B)/eco_b_route.log | $(PROGRESS)

# Timing repair by flavour swaps on the routed revision B database, as for
# revision A
$(BUILD_B)/eco_b.odb: $(BUILD_B)/eco_b_routed.odb $(call src,flow/eco_extract.tcl) $(call src,flow/eco.tcl) $(call src,flow/eco_common.tcl) $(call src,flow/vt_swap.tcl) $(call src,flow/hold_classes.tcl) $(call src,flow/extract.tcl) $(call src,flow/settings.tcl) $(call src,constraints/func.sdc constraints/func_common.sdc)
	REVISION=B ROUTED_DB=eco_b_routed $(OPENROAD) flow/eco_extract.tcl 2>&1 | tee $(BUILD_B)/eco_extract.log | $(PROGRESS)
	REVISION=B $(OPENROAD) flow/eco.tcl 2>&1 | tee $(BUILD_B)/eco.log | $(PROGRESS)

$(BUILD_B)/final.odb: $(BUILD_B)/eco_b.odb $(call src,flow/final.tcl) $(call src,flow/settings.tcl)
	REVISION=B $(OPENROAD) flow/final.tcl 2>&1 | tee $(BUILD_B)/final.log | $(PROGRESS)

# GDS from the final DEF and the kit's cell layouts. The memories are
# abstract in the kit, so their cells stay empty.
KIT := $(FLOW_HOME)/platforms/asap7
$(BUILD)/klayout.lyt: $(KIT)/KLayout/asap7.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(KIT)/lef/asap7_tech_1x_201209.lef $(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
		$(KIT)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
		$(KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(wildcard $(KIT)/lef/fakeram*.lef) \
		--reference-dir $(BUILD)

# The DEFs of revisions B, A1 and B1 stand in sibling folders, so the LEF
# paths of the same layer file, which count from the DEF's folder, serve
# them too
$(BUILD)/final.gds $(BUILD_B)/final.gds build/flow_a1/final.gds build/flow_b1/final.gds: %/final.gds: %/final.odb $(BUILD)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram.*' $(call measure,$*/gds.log) klayout -zz -rd design_name=vse -rd in_def=$*/final.def \
		-rd in_files="$(KIT)/gds/asap7sc7p5t_28_L_220121a.gds $(KIT)/gds/asap7sc7p5t_28_R_220121a.gds $(KIT)/gds/asap7sc7p5t_28_SL_220121a.gds" \
		-rd seal_file="" -rd out_file=$@ -rd tech_file=$(BUILD)/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py > $*/gds.log 2>&1 || { tail -n 20 $*/gds.log; exit 1; }
	grep -E 'ERROR|Error|Writing|peak memory' $*/gds.log || true
	test -s $@

# Revision B's views, from its final database in the same way
.PHONY: views_b layout_b
views_b: $(BUILD_B)/views/vse.spef $(foreach corner,slow typical fast,$(BUILD_B)/views/vse_$(corner).lib)
layout_b: gds_b views_b

$(BUILD_B)/views/vse.spef: $(BUILD_B)/final.odb $(call src,flow/views.tcl) $(call src,flow/extract.tcl) $(call src,constraints/func.sdc constraints/func_common.sdc)
	@mkdir -p $(@D)
	REVISION=B $(OPENROAD) flow/views.tcl 2>&1 | tee $(BUILD_B)/views.log | $(PROGRESS)

$(BUILD_B)/views/vse_%.lib: $(BUILD_B)/views/vse.spef $(call src,flow/views_lib.tcl)
	REVISION=B VIEW_CORNER=$* $(OPENROAD) flow/views_lib.tcl 2>&1 | tee $(BUILD_B)/views_$*.log | $(PROGRESS)

# Revisions A1 and B1: whole layouts of the patched copy (make eco-src),
# each in its own folder, with the same stages as revision A
BUILD_A1 := build/flow_a1
BUILD_B1 := build/flow_b1
.PHONY: synth_a1 synth_b1 gpl_a1 gpl_b1 grt_a1 grt_b1 final_a1 final_b1 gds_a1 gds_b1 views_a1 views_b1 layout_a1 layout_b1
synth_a1: $(BUILD_A1)/synth.v
synth_b1: $(BUILD_B1)/synth.v
gpl_a1: $(BUILD_A1)/gpl.odb
gpl_b1: $(BUILD_B1)/gpl.odb
grt_a1: $(BUILD_A1)/grt.odb
grt_b1: $(BUILD_B1)/grt.odb
final_a1: $(BUILD_A1)/final.odb
final_b1: $(BUILD_B1)/final.odb
gds_a1: $(BUILD_A1)/final.gds
gds_b1: $(BUILD_B1)/final.gds
views_a1: $(BUILD_A1)/views/vse.spef $(foreach corner,slow typical fast,$(BUILD_A1)/views/vse_$(corner).lib)
views_b1: $(BUILD_B1)/views/vse.spef $(foreach corner,slow typical fast,$(BUILD_B1)/views/vse_$(corner).lib)
layout_a1: gds_a1 views_a1
layout_b1: gds_b1 views_b1

# The copy's RTL by content, as for revision A
$(BUILD_A1)/stamps/rtl.md5 $(BUILD_B1)/stamps/rtl.md5: $(ECO_SRC)/applied FORCE
	$(call content_stamp,$$(ls $(ECO_SRC)/rtl/*.v))

$(BUILD_A1)/synth.v $(BUILD_B1)/synth.v: build/flow_%1/synth.v: build/flow_%1/stamps/rtl.md5 $(call src,flow/synth.tcl flow/settings.tcl)
	@mkdir -p $(@D)
	REVISION=$(call uppercase,$*)1 RTL_FILES="$$(ls $(ECO_SRC)/rtl/*.v)" yosys -q -c flow/synth.tcl -l $(@D)/synth.log | $(PROGRESS)

$(eval $(call layout_stages,$(BUILD_A1),A1,constraints/func_a1.sdc constraints/func_common.sdc,constraints/shift.sdc))
$(eval $(call layout_stages,$(BUILD_B1),B1,constraints/func_a1.sdc constraints/func_common.sdc,constraints/shift.sdc))

# Pictures of the final layout for the documents: units, global route
# congestion and the clock tree of clk. Clock arrivals come from the
# hand-off parasitics where they are newer than the database, else from
# placement estimates (PICTURE_SPEF= forces the estimate). Copy the
# pictures into doc/images by hand.
PICTURE_DIR := $(BUILD)/pictures
PICTURE_SPEF ?= $(shell test $(BUILD)/views/vse.spef -nt $(BUILD)/final.odb && echo $(BUILD)/views/vse.spef)
.PHONY: pictures
pictures: $(BUILD)/final.odb
	@mkdir -p $(PICTURE_DIR)
	PICTURE_DB=$< PICTURE_SPEF=$(PICTURE_SPEF) PICTURE_DIR=$(PICTURE_DIR) $(OPENROAD) flow/pictures.tcl 2>&1 \
		| tee $(BUILD)/pictures.log | { grep --line-buffered -E '^pictures:|ERROR|Error' || true; }
	PICTURE_DIR=$(PICTURE_DIR) QT_QPA_PLATFORM=offscreen klayout -z -r flow/pictures.py 2>&1 | tee -a $(BUILD)/pictures.log

# Pictures of revision B's final layout: units and the ECO's cells (from
# the ECO count's list of changed cells), in build/flow_b/pictures
PICTURE_DIR_B := $(BUILD_B)/pictures
PICTURE_SPEF_B ?= $(shell test $(BUILD_B)/views/vse.spef -nt $(BUILD_B)/final.odb && echo $(BUILD_B)/views/vse.spef)
.PHONY: pictures_b
pictures_b: $(BUILD_B)/final.odb
	@mkdir -p $(PICTURE_DIR_B)
	$(MAKE) --no-print-directory eco-count
	PICTURE_DB=$< PICTURE_SPEF=$(PICTURE_SPEF_B) PICTURE_DIR=$(PICTURE_DIR_B) $(OPENROAD) flow/pictures.tcl 2>&1 \
		| tee $(BUILD_B)/pictures.log | { grep --line-buffered -E '^pictures:|ERROR|Error' || true; }
	PICTURES="units eco" ECO_LIST=build/eco_count/changed.tsv PICTURE_DIR=$(PICTURE_DIR_B) QT_QPA_PLATFORM=offscreen \
		klayout -z -r flow/pictures.py 2>&1 | tee -a $(BUILD_B)/pictures.log

# Whole sign-off: every level rebuilt to GDS and views, in order, then
# the sign-off command and the own checks of each. Every step runs. An own
# check that fails counts as open where its name stands as a key in
# signoff/pending, and any other failure fails the target at the end.
SIGNOFF_LEVELS := vse vse_b vse_a1 vse_b1
LAYOUT_vse := layout
LAYOUT_vse_b := layout_b
LAYOUT_vse_a1 := layout_a1
LAYOUT_vse_b1 := layout_b1
OWN_CHECKS_vse := scan-shift four-state four-state-netlist-vse layout-checks erratum-vse
OWN_CHECKS_vse_b := scan-shift-b four-state-b four-state-netlist-vse_b layout-checks-b eco-count test-scan-chains-b erratum-vse_b
OWN_CHECKS_vse_a1 := scan-shift-a1 four-state-a1 four-state-netlist-vse_a1 layout-checks-a1 erratum-vse_a1
OWN_CHECKS_vse_b1 := scan-shift-b1 four-state-b1 four-state-netlist-vse_b1 layout-checks-b1 erratum-vse_b1
SIGNOFF_JOBS := 8

.PHONY: signoff $(addprefix signoff-,$(SIGNOFF_LEVELS))

signoff:
	@failed=""; \
	$(foreach level,$(SIGNOFF_LEVELS),scripts/signoff_level.sh $(level) $(LAYOUT_$(level)) $(SIGNOFF_JOBS) $(OWN_CHECKS_$(level)) || failed="$$failed $(level)"; ) \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every level passed, or is open only on its pending rows"

$(addprefix signoff-,$(SIGNOFF_LEVELS)): signoff-%:
	scripts/signoff_level.sh $* $(LAYOUT_$*) $(SIGNOFF_JOBS) $(OWN_CHECKS_$*)

# Floorplan targets on the globally placed design
check-floorplan: $(BUILD)/gpl.odb
	python3 scripts/check_floorplan.py $(BUILD)/gpl.def

# The check must reject a floorplan that breaks its rules
test-check-floorplan:
	@if python3 scripts/check_floorplan.py tests/cases/floorplan_bad.def; then \
		echo "test-check-floorplan: the bad floorplan passed"; exit 1; \
	else \
		echo "test-check-floorplan: the bad floorplan was rejected"; \
	fi

ci-flow: test-check-floorplan check-floorplan

# Constraints of every level by the sign-off tool's early run: revision A
# on its placed design, with taps, and the other levels, which CI does not
# place, on their synthesized netlists
EARLY_vse := $(BUILD)/gpl.odb
EARLY_vse_b := $(BUILD_B)/synth.v
EARLY_vse_a1 := build/flow_a1/synth.v
EARLY_vse_b1 := build/flow_b1/synth.v
EARLY_LEVELS := vse vse_b vse_a1 vse_b1
.PHONY: ci-early $(addprefix ci-early-,$(EARLY_LEVELS))
ci-early: $(addprefix ci-early-,$(EARLY_LEVELS))
$(foreach level,$(EARLY_LEVELS),$(eval ci-early-$(level): $(EARLY_$(level))))
$(addprefix ci-early-,$(EARLY_LEVELS)): ci-early-%:
	signoff run signoff/$*.toml --early $(EARLY_$*) -j $(THREADS) --out build/signoff/early_$*

# Sources, bench and mutants, by the sign-off tool, for revisions A and B
# and for the patched copy of revisions A1 and B1; the spill cases on all
# four levels
ci-bench:
	python3 tests/gen_cases.py --check
	python3 tests/model/test_model.py
	signoff run signoff/vse.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/ci
	signoff run signoff/vse_b.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/ci_b
	$(MAKE) --no-print-directory test-erratum
	signoff run signoff/vse_a1.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/ci_a1
	signoff run signoff/vse_b1.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/ci_b1

# Four-state runs of the synthesized netlists of revisions A1 and B1
.PHONY: ci-four-state
ci-four-state: four-state-synth-vse_a1 four-state-synth-vse_b1

# Everything that CI runs
ci: ci-bench ci-flow ci-early ci-four-state

FORCE:

# Own checks
include $(wildcard mk/*.mk)
