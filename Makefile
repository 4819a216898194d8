# PLHD build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

# Thread counts, pinned, since a stage repeats exactly only at a fixed count: the slice's stages at NUM_CORES, the
# top's at TOP_CORES, which the top takes from the point where the slice's stages are done and only the slice's
# sign-off (NUM_CORES) may still run beside them
NUM_CORES ?= 8
TOP_CORES ?= 12
BUILD ?= build
YOSYS ?= yosys
OPENROAD ?= openroad
KLAYOUT ?= klayout
export TMPDIR := /tmp
export NUM_CORES TOP_CORES

SLICE := $(BUILD)/plhd_slice
TOP := $(BUILD)/plhd
MODES := func bist shift capture

SLICE_RTL := $(sort $(filter-out rtl/common/fakeram_256x64.v,$(wildcard rtl/common/*.v))) $(sort $(wildcard rtl/slice/*.v))
TOP_RTL := $(SLICE_RTL) $(sort $(wildcard rtl/top/*.v)) rtl/plhd.v

# Content stamps
# A stamp holds the checksums of a stage's sources. It is rewritten only when they change, so a stage reruns when
# a source's content changes, and not when a checkout merely touches it.
stamp = $(shell mkdir -p $(dir $(1)) && sha256sum $(2) > $(1).new 2>&1; if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi)$(1)

# Run a stage in OpenROAD with its level's settings
level_cores = $(if $(filter plhd,$(1)),$(TOP_CORES),$(NUM_CORES))
openroad_stage = LEVEL=$(1) OUT_DIR=$(BUILD)/$(1) SLICE_DIR=$(SLICE) TOP_LAYER=$(2) NUM_CORES=$(call level_cores,$(1)) \
	$(OPENROAD) -no_init -no_splash -exit -threads $(call level_cores,$(1)) $(3) 2>&1 | tee $(BUILD)/$(1)/$(4).log

.PHONY: all place ci ci-flow check-floorplan check-floorplan-top clean \
	slice-synth slice-floorplan slice-pdn slice-gplace slice-place slice-cts slice-groute slice-route slice-eco \
	slice-final slice-views slice-image \
	top-synth top-floorplan top-pdn top-gplace top-place top-cts top-groute top-route top-eco top-final top-views \
	top-image gds signoff

all: place

place: slice-place slice-image top-place top-image

# Both levels to GDS with their views
gds: slice-views top-final top-views $(SLICE)/final.png $(TOP)/final.png

# Slice stages
slice-synth: $(SLICE)/synth.v
slice-floorplan: $(SLICE)/floorplan.odb
slice-pdn: $(SLICE)/pdn.odb
slice-gplace: $(SLICE)/global.odb
slice-place: $(SLICE)/placed.odb
slice-views: $(SLICE)/views/plhd_slice.lef
slice-image: $(SLICE)/placed.png

$(SLICE)/synth.v: $(call stamp,$(SLICE)/synth.sources,flow/synth.tcl flow/clock_gate_map.v $(SLICE_RTL))
	LEVEL=plhd_slice OUT_DIR=$(SLICE) PERIOD_PS=909 BLACKBOXES= RTL_FILES="$(SLICE_RTL)" \
		$(YOSYS) -c flow/synth.tcl 2>&1 | tee $(SLICE)/synth.log > /dev/null
	tail -n 3 $(SLICE)/synth_cells.txt

$(SLICE)/floorplan.odb: $(SLICE)/synth.v $(call stamp,$(SLICE)/floorplan.sources,flow/setup.tcl flow/slice_floorplan.tcl)
	$(call openroad_stage,plhd_slice,M6,flow/slice_floorplan.tcl,floorplan)

$(SLICE)/pdn.odb: $(SLICE)/floorplan.odb $(call stamp,$(SLICE)/pdn.sources,flow/setup.tcl flow/slice_pdn.tcl)
	$(call openroad_stage,plhd_slice,M6,flow/slice_pdn.tcl,pdn)

$(SLICE)/global.odb: $(SLICE)/pdn.odb $(call stamp,$(SLICE)/global.sources,flow/setup.tcl flow/global_place.tcl flow/scan.tcl constraints/plhd_slice/func.sdc)
	$(call openroad_stage,plhd_slice,M6,flow/global_place.tcl,global_place)

$(SLICE)/placed.odb: $(SLICE)/global.odb $(call stamp,$(SLICE)/placed.sources,flow/setup.tcl flow/place.tcl constraints/plhd_slice/func.sdc)
	$(call openroad_stage,plhd_slice,M6,flow/place.tcl,place)

slice-cts: $(SLICE)/cts.odb
slice-groute: $(SLICE)/grouted.odb
slice-route: $(SLICE)/routed.odb
slice-eco: $(SLICE)/eco.odb
slice-final: $(SLICE)/final.gds

$(SLICE)/cts.odb: $(SLICE)/placed.odb $(call stamp,$(SLICE)/cts.sources,flow/setup.tcl flow/cts.tcl constraints/plhd_slice/func.sdc)
	$(call openroad_stage,plhd_slice,M6,flow/cts.tcl,cts)

$(SLICE)/grouted.odb: $(SLICE)/cts.odb $(call stamp,$(SLICE)/groute.sources,flow/setup.tcl flow/global_route.tcl constraints/plhd_slice/func.sdc)
	$(call openroad_stage,plhd_slice,M6,flow/global_route.tcl,global_route)

$(SLICE)/routed.odb: $(SLICE)/grouted.odb $(call stamp,$(SLICE)/route.sources,flow/setup.tcl flow/detail_route.tcl)
	$(call openroad_stage,plhd_slice,M6,flow/detail_route.tcl,detail_route)

$(SLICE)/eco.odb: $(SLICE)/routed.odb $(call stamp,$(SLICE)/eco.sources,flow/setup.tcl flow/eco.tcl constraints/plhd_slice/func.sdc)
	$(call openroad_stage,plhd_slice,M6,flow/eco.tcl,eco)

$(SLICE)/final.gds: $(SLICE)/eco.odb $(call stamp,$(SLICE)/final.sources,flow/setup.tcl flow/finish.tcl flow/stream.py constraints/plhd_slice/func.sdc)
	$(call openroad_stage,plhd_slice,M6,flow/finish.tcl,finish)
	LEVEL=plhd_slice OUT_DIR=$(SLICE) $(KLAYOUT) -zz -r flow/stream.py 2>&1 | tee $(SLICE)/stream.log
	grep -q '^stream: wrote' $(SLICE)/stream.log

# Each corner's timing model is written in a session of its own, so that no view takes another corner's delays.
$(SLICE)/views/plhd_slice.lef: $(SLICE)/final.gds $(call stamp,$(SLICE)/views.sources,flow/setup.tcl flow/views.tcl constraints/plhd_slice/func.sdc)
	for corner in FF TT SS; do \
		CORNER=$$corner $(call openroad_stage,plhd_slice,M6,flow/views.tcl,views_$$corner) || exit 1; \
	done

# The slice's register clock arrival after its pin, at which the top clocks its registers at the slices' pins
$(SLICE)/clock_arrival_SS.txt: $(SLICE)/final.gds $(call stamp,$(SLICE)/clock_arrival.sources,flow/setup.tcl flow/slice_clock.tcl constraints/plhd_slice/func.sdc)
	CORNER=SS $(call openroad_stage,plhd_slice,M6,flow/slice_clock.tcl,slice_clock)
	test -s $@

$(SLICE)/placed.png: $(SLICE)/placed.odb $(call stamp,$(SLICE)/image.sources,flow/image.py)
	LEVEL=plhd_slice OUT_DIR=$(SLICE) $(KLAYOUT) -zz -r flow/image.py 2>&1 | tee $(SLICE)/image.log

$(SLICE)/final.png: $(SLICE)/final.gds $(call stamp,$(SLICE)/final_image.sources,flow/image.py)
	LEVEL=plhd_slice OUT_DIR=$(SLICE) STAGE=final $(KLAYOUT) -zz -r flow/image.py 2>&1 | tee $(SLICE)/final_image.log

# Top stages
top-synth: $(TOP)/synth.v
top-floorplan: $(TOP)/floorplan.odb
top-pdn: $(TOP)/pdn.odb
top-gplace: $(TOP)/global.odb
top-place: $(TOP)/placed.odb
top-image: $(TOP)/placed.png

$(TOP)/synth.v: $(call stamp,$(TOP)/synth.sources,flow/synth.tcl flow/clock_gate_map.v $(TOP_RTL))
	LEVEL=plhd OUT_DIR=$(TOP) PERIOD_PS=909 BLACKBOXES=plhd_slice RTL_FILES="$(TOP_RTL)" \
		$(YOSYS) -c flow/synth.tcl 2>&1 | tee $(TOP)/synth.log > /dev/null
	tail -n 3 $(TOP)/synth_cells.txt

$(TOP)/floorplan.odb: $(TOP)/synth.v $(SLICE)/views/plhd_slice.lef $(call stamp,$(TOP)/floorplan.sources,flow/setup.tcl flow/top_floorplan.tcl)
	$(call openroad_stage,plhd,M7,flow/top_floorplan.tcl,floorplan)

$(TOP)/pdn.odb: $(TOP)/floorplan.odb $(call stamp,$(TOP)/pdn.sources,flow/setup.tcl flow/top_pdn.tcl)
	$(call openroad_stage,plhd,M7,flow/top_pdn.tcl,pdn)

# Static IR drop at the slices' centres with sign-off's model, on the grid or, with IR_DB, a routed database
IR_DB ?= $(TOP)/pdn.odb
.PHONY: top-ir
top-ir:
	mkdir -p $(TOP)/ir
	IR_DB=$(IR_DB) SLICE_DIR=$(SLICE) IR_OUT=$(TOP)/ir $(OPENROAD) -no_init -no_splash -exit -threads 1 \
		scripts/ir_estimate.tcl 2>&1 | tee $(TOP)/ir/estimate.log

# The slice's chain file is written by its global placement. The rule names that order, so that a parallel make
# does not look for the file before the stage has run.
$(SLICE)/scan_chains.txt: | $(SLICE)/global.odb
	test -s $@

$(TOP)/global.odb: $(TOP)/pdn.odb $(SLICE)/scan_chains.txt $(call stamp,$(TOP)/global.sources,flow/setup.tcl flow/global_place.tcl flow/scan.tcl flow/slice_ports.tcl constraints/plhd/func.sdc)
	$(call openroad_stage,plhd,M7,flow/global_place.tcl,global_place)

$(TOP)/placed.odb: $(TOP)/global.odb $(call stamp,$(TOP)/placed.sources,flow/setup.tcl flow/place.tcl flow/top_place.tcl constraints/plhd/func.sdc)
	$(call openroad_stage,plhd,M7,flow/place.tcl,place)
	$(call openroad_stage,plhd,M7,flow/top_place.tcl,top_place)

top-cts: $(TOP)/cts.odb
top-groute: $(TOP)/grouted.odb
top-route: $(TOP)/routed.odb
top-eco: $(TOP)/eco.odb
top-final: $(TOP)/final.gds
top-views: $(TOP)/views/plhd.lef

$(TOP)/cts.odb: $(TOP)/placed.odb $(call stamp,$(TOP)/cts.sources,flow/setup.tcl flow/cts.tcl flow/top_cts.tcl flow/port_registers.tcl flow/slice_ports.tcl constraints/plhd/func.sdc) $(SLICE)/clock_arrival_SS.txt
	$(call openroad_stage,plhd,M7,flow/cts.tcl,cts)
	$(call openroad_stage,plhd,M7,flow/top_cts.tcl,top_cts)

$(TOP)/grouted.odb: $(TOP)/cts.odb $(call stamp,$(TOP)/groute.sources,flow/setup.tcl flow/global_route.tcl constraints/plhd/func.sdc)
	$(call openroad_stage,plhd,M7,flow/global_route.tcl,global_route)

$(TOP)/routed.odb: $(TOP)/grouted.odb $(call stamp,$(TOP)/route.sources,flow/setup.tcl flow/detail_route.tcl)
	$(call openroad_stage,plhd,M7,flow/detail_route.tcl,detail_route)

# The top's ECO keeps the global routes of unchanged nets, so that the clock wiring stays as the tree stage left it.
# Its first round gives far registers clock buffers and long data wires repeaters, whose nets, and the leaf nets
# that they change, have no extracted wire until the reroute, so its hold search reads those leaves early (run R37:
# -12.6 ps of hold after one round). A second round searches hold again on the rerouted, extracted database, and
# moves port registers again on guessed wires, so a third round that moves no clock repairs hold on routed clocks.
# The trim then swaps threshold voltages on the rerouted database, which changes no wire.
# Each round takes about an hour at the top, so each keeps its database and extraction (eco_N.odb, eco_N.spef), and a
# stopped build goes on from the last round that ended. A round reads and writes eco.odb and eco.spef, so the
# recipes copy them in and out.
eco_sources = $(call stamp,$(TOP)/eco.sources,flow/setup.tcl flow/top_eco.tcl flow/top_trim.tcl flow/slice_margins.tcl flow/port_registers.tcl constraints/plhd/func.sdc)

$(TOP)/eco_1.odb: $(TOP)/routed.odb $(eco_sources)
	rm -f $(TOP)/eco.odb $(TOP)/eco.spef
	$(call openroad_stage,plhd,M7,flow/top_eco.tcl,top_eco)
	cp $(TOP)/eco.spef $(TOP)/eco_1.spef
	mv $(TOP)/eco.odb $@

$(TOP)/eco_2.odb: $(TOP)/eco_1.odb $(eco_sources)
	cp $(TOP)/eco_1.odb $(TOP)/eco.odb
	ECO_ROUND=2 $(call openroad_stage,plhd,M7,flow/top_eco.tcl,top_eco_2)
	cp $(TOP)/eco.spef $(TOP)/eco_2.spef
	mv $(TOP)/eco.odb $@

$(TOP)/eco_3.odb: $(TOP)/eco_2.odb $(eco_sources)
	cp $(TOP)/eco_2.odb $(TOP)/eco.odb
	ECO_ROUND=3 $(call openroad_stage,plhd,M7,flow/top_eco.tcl,top_eco_3)
	cp $(TOP)/eco.spef $(TOP)/eco_3.spef
	mv $(TOP)/eco.odb $@

$(TOP)/eco.odb: $(TOP)/eco_3.odb $(eco_sources)
	TRIM_INPUT=$(TOP)/eco_3.odb TRIM_SPEF=$(TOP)/eco_3.spef $(call openroad_stage,plhd,M7,flow/top_trim.tcl,top_trim)
	test -s $@

$(TOP)/final.gds: $(TOP)/eco.odb $(SLICE)/final.gds $(call stamp,$(TOP)/final.sources,flow/setup.tcl flow/finish.tcl flow/stream.py constraints/plhd/func.sdc)
	$(call openroad_stage,plhd,M7,flow/finish.tcl,finish)
	LEVEL=plhd OUT_DIR=$(TOP) SLICE_DIR=$(SLICE) $(KLAYOUT) -zz -r flow/stream.py 2>&1 | tee $(TOP)/stream.log
	grep -q '^stream: wrote' $(TOP)/stream.log

$(TOP)/views/plhd.lef: $(TOP)/final.gds $(call stamp,$(TOP)/views.sources,flow/setup.tcl flow/views.tcl constraints/plhd/func.sdc)
	for corner in FF TT SS; do \
		CORNER=$$corner $(call openroad_stage,plhd,M7,flow/views.tcl,views_$$corner) || exit 1; \
	done

$(TOP)/placed.png: $(TOP)/placed.odb $(call stamp,$(TOP)/image.sources,flow/image.py)
	LEVEL=plhd OUT_DIR=$(TOP) SLICE_DIR=$(SLICE) $(KLAYOUT) -zz -r flow/image.py 2>&1 | tee $(TOP)/image.log

$(TOP)/final.png: $(TOP)/final.gds $(call stamp,$(TOP)/final_image.sources,flow/image.py)
	LEVEL=plhd OUT_DIR=$(TOP) SLICE_DIR=$(SLICE) STAGE=final $(KLAYOUT) -zz -r flow/image.py 2>&1 | tee $(TOP)/final_image.log

# Hand-off views
# flow/views.tcl writes the abstract, the timing models, the netlist, the parasitics and the GDS for the level above.
# The hand-off adds the constraints of every mode, written on the routed level so that they stand without the
# sign-off command's SDC procedures, and the parasitics under both RC corners. The kit's extraction rules hold a single corner
# (one DensityModel), so the maximum and minimum RC files are the same extraction, and the recipe stops if the
# rules ever hold more.
EXTRACTION_RULES := $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
view_files = $(1)/views/$(2).lef $(foreach role,slow typical fast,$(1)/views/$(2)_$(role).lib) $(1)/views/$(2).v \
	$(1)/views/$(2)_rcmax.spef $(1)/views/$(2)_rcmin.spef $(foreach mode,$(MODES),$(1)/views/$(2)_$(mode).sdc) \
	$(1)/views/$(2).gds

define handoff_recipe
	for mode in $(MODES); do \
		MODE=$$mode $(call openroad_stage,$(2),$(3),flow/handoff_views.tcl,handoff_$$mode) || exit 1; \
	done
	test "$$(grep -c '^DensityModel' $(EXTRACTION_RULES))" = 1
	cp $(1)/final.spef $(1)/views/$(2)_rcmax.spef
	cp $(1)/final.spef $(1)/views/$(2)_rcmin.spef
	for file in $(call view_files,$(1),$(2)); do \
		test -s $$file || { echo "views: FAIL $$file is missing"; exit 1; }; \
	done
	sha256sum $(call view_files,$(1),$(2)) > $(1)/views/manifest.txt
	echo "views: $(2) hand-off views listed in $(1)/views/manifest.txt"
endef

.PHONY: views
views: $(SLICE)/views/manifest.txt $(TOP)/views/manifest.txt test-descriptions

$(SLICE)/views/manifest.txt: $(SLICE)/views/plhd_slice.lef $(call stamp,$(SLICE)/handoff.sources,flow/setup.tcl flow/handoff_views.tcl $(foreach mode,$(MODES),constraints/plhd_slice/$(mode).sdc))
	$(call handoff_recipe,$(SLICE),plhd_slice,M6)

$(TOP)/views/manifest.txt: $(TOP)/views/plhd.lef $(call stamp,$(TOP)/handoff.sources,flow/setup.tcl flow/handoff_views.tcl $(foreach mode,$(MODES),constraints/plhd/$(mode).sdc))
	$(call handoff_recipe,$(TOP),plhd,M7)

# Chain descriptions and BIST vectors for product test, beside each level's views
# The scan descriptions trace the final databases against the placement stage's chain files, and the vectors are
# written from the TAP table of the interface document, with the macros found in both final netlists.
.PHONY: test-descriptions
test-descriptions: $(SLICE)/views/plhd_slice_scan.txt $(TOP)/views/plhd_scan.txt $(TOP)/views/plhd_bist.vec
slice-views: $(SLICE)/views/plhd_slice_scan.txt
top-views: $(TOP)/views/plhd_scan.txt $(TOP)/views/plhd_bist.vec

$(SLICE)/views/plhd_slice_scan.txt: $(SLICE)/final.gds $(call stamp,$(SLICE)/scan_description.sources,scripts/scan_description.tcl)
	LEVEL=plhd_slice DATABASE=$(SLICE)/final.odb CHAINS=$(SLICE)/scan_chains.txt OUTPUT=$@ \
		$(OPENROAD) -no_init -no_splash -exit -threads 1 scripts/scan_description.tcl 2>&1 | tee $(SLICE)/scan_description.log

$(TOP)/views/plhd_scan.txt: $(TOP)/final.gds $(SLICE)/views/plhd_slice_scan.txt $(call stamp,$(TOP)/scan_description.sources,scripts/scan_description.tcl)
	LEVEL=plhd DATABASE=$(TOP)/final.odb CHAINS=$(TOP)/scan_chains.txt SLICE_DESCRIPTION=$(SLICE)/views/plhd_slice_scan.txt \
		OUTPUT=$@ $(OPENROAD) -no_init -no_splash -exit -threads 1 scripts/scan_description.tcl 2>&1 | tee $(TOP)/scan_description.log

$(TOP)/views/plhd_bist.vec: $(TOP)/final.gds $(SLICE)/final.gds $(call stamp,$(TOP)/bist_vectors.sources,scripts/bist_vectors.tcl doc/interface.rst)
	tclsh scripts/bist_vectors.tcl $@ $(TOP)/final.v $(SLICE)/final.v 2>&1 | tee $(TOP)/bist_vectors.log

# Slice flow with the checks at global placement
# The placed database is built too, since the early sign-off and the floorplan check read it.
ci-flow: $(SLICE)/global.odb $(SLICE)/placed.odb
	for mode in $(MODES); do \
		MODE=$$mode $(call openroad_stage,plhd_slice,M6,flow/ci_check.tcl,ci_check_$$mode) || exit 1; \
	done

# Floorplan and scan targets of each placed level
check-floorplan: $(SLICE)/placed.odb
	LEVEL=plhd_slice BUILD=$(BUILD) $(OPENROAD) -no_init -no_splash -exit -threads $(NUM_CORES) scripts/check_floorplan.tcl 2>&1 | tee $(SLICE)/check_floorplan.log

check-floorplan-top: $(TOP)/placed.odb
	LEVEL=plhd BUILD=$(BUILD) $(OPENROAD) -no_init -no_splash -exit -threads $(TOP_CORES) scripts/check_floorplan.tcl 2>&1 | tee $(TOP)/check_floorplan.log

# Both levels to GDS with the hand-off views, then sign-off and the own checks
# The slice's part needs only the slice, so 'make -j2 signoff' runs it beside the top's stages.
.PHONY: signoff-slice
signoff-slice: $(SLICE)/views/manifest.txt $(SLICE)/views/plhd_slice_scan.txt
	bash scripts/signoff.sh slice

signoff: gds views signoff-slice
	bash scripts/signoff.sh top

# Landing checks, the project's test command
ci:
	bash scripts/ci.sh

# Equivalence proofs of the surviving mutants, not part of CI
PROOFS_DIR ?= $(BUILD)/proofs
.PHONY: proofs
proofs:
	PROOFS_DIR=$(PROOFS_DIR) bash scripts/proofs.sh

clean:
	rm -rf $(SLICE) $(TOP)
