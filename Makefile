# Severn-VSE build

SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

BUILD := build/flow
STAMPS := $(BUILD)/stamps
THREADS := 8
RTL := $(sort $(wildcard rtl/*.v))
OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
# Time and peak memory of a stage whose tool does not report them
# (KLayout), appended to its log
measure = /usr/bin/time -a -o $(1) -f '$(notdir $(1)): %e s, peak memory %M kB'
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

$(STAMPS)/synth.md5: $(BUILD)/synth.v
	$(call content_stamp,$<)

$(STAMPS)/floorplan.md5: $(BUILD)/floorplan.odb
	$(call content_stamp,$<)

$(STAMPS)/pdn.md5: $(BUILD)/pdn.odb
	$(call content_stamp,$<)

$(STAMPS)/scan.md5: $(BUILD)/scan.odb
	$(call content_stamp,$<)

$(STAMPS)/gpl.md5: $(BUILD)/gpl.odb
	$(call content_stamp,$<)

$(STAMPS)/stitch.md5: $(BUILD)/stitch.odb
	$(call content_stamp,$<)

$(STAMPS)/place.md5: $(BUILD)/place.odb
	$(call content_stamp,$<)

$(STAMPS)/cts.md5: $(BUILD)/cts.odb
	$(call content_stamp,$<)

$(STAMPS)/restitch.md5: $(BUILD)/restitch.odb
	$(call content_stamp,$<)

$(STAMPS)/postcts.md5: $(BUILD)/postcts.odb
	$(call content_stamp,$<)

$(STAMPS)/grt.md5: $(BUILD)/grt.odb
	$(call content_stamp,$<)

$(STAMPS)/drt.md5: $(BUILD)/drt.odb
	$(call content_stamp,$<)

$(STAMPS)/eco.md5: $(BUILD)/eco.odb
	$(call content_stamp,$<)

# Stages
$(BUILD)/synth.v: $(STAMPS)/rtl.md5 $(call src,flow/synth.tcl) $(call src,flow/settings.tcl)
	@mkdir -p $(@D)
	yosys -q -c flow/synth.tcl -l $(BUILD)/synth.log | $(PROGRESS)

$(BUILD)/floorplan.odb: $(STAMPS)/synth.md5 $(call src,flow/floorplan.tcl) $(call src,flow/settings.tcl) $(call src,constraints/func.sdc)
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(BUILD)/floorplan.log | $(PROGRESS)

$(BUILD)/pdn.odb: $(STAMPS)/floorplan.md5 $(call src,flow/pdn.tcl) $(call src,flow/settings.tcl)
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(BUILD)/pdn.log | $(PROGRESS)

$(BUILD)/scan.odb: $(STAMPS)/pdn.md5 $(call src,flow/scan.tcl) $(call src,flow/settings.tcl)
	$(OPENROAD) flow/scan.tcl 2>&1 | tee $(BUILD)/scan.log | $(PROGRESS)

$(BUILD)/gpl.odb: $(STAMPS)/scan.md5 $(call src,flow/gpl.tcl) $(call src,flow/settings.tcl) $(call src,constraints/func.sdc)
	$(OPENROAD) flow/gpl.tcl 2>&1 | tee $(BUILD)/gpl.log | $(PROGRESS)

$(BUILD)/stitch.odb: $(STAMPS)/gpl.md5 $(call src,flow/stitch.tcl) $(call src,flow/settings.tcl)
	$(OPENROAD) flow/stitch.tcl 2>&1 | tee $(BUILD)/stitch.log | $(PROGRESS)

$(BUILD)/place.odb: $(STAMPS)/stitch.md5 $(call src,flow/place.tcl) $(call src,flow/settings.tcl) $(call src,constraints/func.sdc)
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(BUILD)/place.log | $(PROGRESS)

$(BUILD)/cts.odb: $(STAMPS)/place.md5 $(call src,flow/cts.tcl) $(call src,flow/clock_balance.tcl) $(call src,flow/settings.tcl) $(call src,constraints/func.sdc)
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(BUILD)/cts.log | $(PROGRESS)

$(BUILD)/restitch.odb: $(STAMPS)/cts.md5 $(call src,flow/restitch.tcl) $(call src,flow/settings.tcl) $(call src,constraints/func.sdc)
	$(OPENROAD) flow/restitch.tcl 2>&1 | tee $(BUILD)/restitch.log | $(PROGRESS)

$(BUILD)/postcts.odb: $(STAMPS)/restitch.md5 $(call src,flow/postcts.tcl) $(call src,flow/hold_classes.tcl) $(call src,flow/settings.tcl) $(call src,constraints/func.sdc)
	$(OPENROAD) flow/postcts.tcl 2>&1 | tee $(BUILD)/postcts.log | $(PROGRESS)

$(BUILD)/grt.odb: $(STAMPS)/postcts.md5 $(call src,flow/grt.tcl) $(call src,flow/clock_balance.tcl) $(call src,flow/hold_classes.tcl) $(call src,flow/settings.tcl) $(call src,constraints/func.sdc)
	$(OPENROAD) flow/grt.tcl 2>&1 | tee $(BUILD)/grt.log | $(PROGRESS)

# Detailed routing takes its own thread count from the settings. Its
# resident memory rose from 3 GB to 48 GB over the first two iterations at
# 10 and at 12 threads. Freed memory that glibc keeps is the suspected
# cause. Four malloc arenas made pin access five times slower, so the
# router and the ECO session run with a fixed mmap threshold instead,
# which returns large blocks on free; the run records give the peak.
ROUTE_ENV := MALLOC_MMAP_THRESHOLD_=131072
$(BUILD)/drt.odb: $(STAMPS)/grt.md5 $(call src,flow/drt.tcl) $(call src,flow/settings.tcl)
	$(ROUTE_ENV) $(OPENROAD) flow/drt.tcl 2>&1 | tee $(BUILD)/drt.log | $(PROGRESS)

# Repair on extracted parasitics with sizing and buffers, a new route of
# the whole design, then flavour swaps on its extraction, which leave the
# routing as it is
$(BUILD)/drt.spef: $(STAMPS)/drt.md5 $(call src,flow/eco_extract.tcl) $(call src,flow/extract.tcl) $(call src,flow/settings.tcl)
	ROUTED_DB=drt $(OPENROAD) flow/eco_extract.tcl 2>&1 | tee $(BUILD)/eco_extract.log | $(PROGRESS)

$(BUILD)/eco_placed.odb: $(BUILD)/drt.spef $(call src,flow/eco_repair.tcl) $(call src,flow/slew_repair.tcl) $(call src,flow/eco_common.tcl) $(call src,flow/hold_classes.tcl) $(call src,flow/settings.tcl) $(call src,constraints/func.sdc)
	$(OPENROAD) flow/eco_repair.tcl 2>&1 | tee $(BUILD)/eco_repair.log | $(PROGRESS)

$(BUILD)/eco_routed.odb: $(BUILD)/eco_placed.odb $(call src,flow/eco_route.tcl) $(call src,flow/settings.tcl)
	$(ROUTE_ENV) $(OPENROAD) flow/eco_route.tcl 2>&1 | tee $(BUILD)/eco_route.log | $(PROGRESS)

$(BUILD)/eco.odb: $(BUILD)/eco_routed.odb $(call src,flow/eco_extract.tcl) $(call src,flow/eco.tcl) $(call src,flow/eco_common.tcl) $(call src,flow/vt_swap.tcl) $(call src,flow/hold_classes.tcl) $(call src,flow/extract.tcl) $(call src,flow/settings.tcl) $(call src,constraints/func.sdc)
	ROUTED_DB=eco_routed $(OPENROAD) flow/eco_extract.tcl 2>&1 | tee $(BUILD)/eco_routed_extract.log | $(PROGRESS)
	$(OPENROAD) flow/eco.tcl 2>&1 | tee $(BUILD)/eco.log | $(PROGRESS)

$(BUILD)/final.odb: $(STAMPS)/eco.md5 $(call src,flow/final.tcl) $(call src,flow/settings.tcl)
	$(OPENROAD) flow/final.tcl 2>&1 | tee $(BUILD)/final.log | $(PROGRESS)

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

$(BUILD_B)/eco_b_routed.odb: $(BUILD_B)/eco_b_placed.odb $(call src,flow/eco_route.tcl) $(call src,flow/eco_common.tcl) $(call src,flow/slew_repair.tcl) $(call src,flow/hold_classes.tcl) $(call src,flow/settings.tcl) $(call src,constraints/func.sdc)
	REVISION=B $(ROUTE_ENV) $(OPENROAD) flow/eco_route.tcl 2>&1 | tee $(BUILD_B)/eco_b_route.log | $(PROGRESS)

# Timing repair by flavour swaps on the routed revision B database, as for
# revision A
$(BUILD_B)/eco_b.odb: $(BUILD_B)/eco_b_routed.odb $(call src,flow/eco_extract.tcl) $(call src,flow/eco.tcl) $(call src,flow/eco_common.tcl) $(call src,flow/vt_swap.tcl) $(call src,flow/hold_classes.tcl) $(call src,flow/extract.tcl) $(call src,flow/settings.tcl) $(call src,constraints/func.sdc)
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

# Views for the parent: abstract, parasitics, constraints and netlist in
# one session, then a timing model per corner, each in a session of its own
$(BUILD)/views/vse.spef: $(BUILD)/final.odb $(call src,flow/views.tcl) $(call src,flow/extract.tcl) $(call src,constraints/func.sdc)
	@mkdir -p $(@D)
	$(OPENROAD) flow/views.tcl 2>&1 | tee $(BUILD)/views.log | $(PROGRESS)

$(BUILD)/views/vse_%.lib: $(BUILD)/views/vse.spef $(call src,flow/views_lib.tcl)
	VIEW_CORNER=$* $(OPENROAD) flow/views_lib.tcl 2>&1 | tee $(BUILD)/views_$*.log | $(PROGRESS)

# Revision B's views, from its final database in the same way
.PHONY: views_b layout_b
views_b: $(BUILD_B)/views/vse.spef $(foreach corner,slow typical fast,$(BUILD_B)/views/vse_$(corner).lib)
layout_b: gds_b views_b

$(BUILD_B)/views/vse.spef: $(BUILD_B)/final.odb $(call src,flow/views.tcl) $(call src,flow/extract.tcl) $(call src,constraints/func.sdc)
	@mkdir -p $(@D)
	REVISION=B $(OPENROAD) flow/views.tcl 2>&1 | tee $(BUILD_B)/views.log | $(PROGRESS)

$(BUILD_B)/views/vse_%.lib: $(BUILD_B)/views/vse.spef $(call src,flow/views_lib.tcl)
	REVISION=B VIEW_CORNER=$* $(OPENROAD) flow/views_lib.tcl 2>&1 | tee $(BUILD_B)/views_$*.log | $(PROGRESS)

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
SIGNOFF_LEVELS := vse vse_b
LAYOUT_vse := layout
LAYOUT_vse_b := layout_b
OWN_CHECKS_vse := scan-shift four-state layout-checks erratum-vse
OWN_CHECKS_vse_b := scan-shift-b four-state-b layout-checks-b eco-count test-scan-chains-b erratum-vse_b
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

# Everything that CI runs
ci: ci-bench ci-flow ci-early

FORCE:

# Own checks
include $(wildcard mk/*.mk)
