PROJECT_DIR := $(CURDIR)
include flow/common/asap7.mk

export FLOW_DONT_USE
export TMPDIR = /tmp

THREADS = 8
ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile NUM_CORES=$(THREADS) DONT_USE_CELLS="$(FLOW_DONT_USE)"

# openroad stage: build folder, stage name, script
define openroad_stage
	mkdir -p $(1)/logs $(1)/reports $(1)/$(2)
	openroad -no_init -no_splash -threads $(THREADS) -exit -log $(1)/logs/$(2).log $(3)
endef

design_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(1).json"))["files"]))')

# Each stage depends on a stamp of its committed inputs, which is rewritten
# only when their content changes. A fresh checkout then leaves a kept build
# folder as it is, while an edit redoes the stages after it. The new sums go
# to a file of the shell's own, since two makes may check one stamp at once
# (the tile's route and its early views, or the top's stages).
define content_stamp
$(1): FORCE
	@mkdir -p $$(@D)
	@new=$$@.new.$$$$$$$$; sha256sum $(2) >$$$$new; \
	if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; echo "inputs changed: $$@"; fi
endef

.PHONY: all synth floorplan pdn place cts route final views ci clean FORCE
all: final

# SCA_TILE
TILE = build/sca_tile
TILE_ORFS = $(ORFS) DESIGN_CONFIG=$(PROJECT_DIR)/flow/sca_tile/config.mk WORK_HOME=$(PROJECT_DIR)/$(TILE)/orfs
TILE_COMMON = flow/common/platform.tcl flow/common/scan.tcl flow/common/checks.tcl flow/common/ports.tcl \
              flow/sca_tile/settings.tcl

$(eval $(call content_stamp,$(TILE)/stamps/synth,$(call design_files,sca_tile) designs/sca_tile.json \
  flow/common/asap7.mk flow/common/synth.tcl flow/sca_tile/config.mk flow/sca_tile/func.sdc))
$(eval $(call content_stamp,$(TILE)/stamps/floorplan,flow/sca_tile/floorplan.tcl $(TILE_COMMON)))
$(eval $(call content_stamp,$(TILE)/stamps/pdn,flow/sca_tile/pdn.tcl $(TILE_COMMON)))
$(eval $(call content_stamp,$(TILE)/stamps/place,flow/sca_tile/place.tcl flow/sca_tile/func.sdc $(TILE_COMMON)))
$(eval $(call content_stamp,$(TILE)/stamps/cts,flow/sca_tile/cts.tcl flow/common/clock_tree.tcl flow/sca_tile/func.sdc $(TILE_COMMON)))
$(eval $(call content_stamp,$(TILE)/stamps/route,flow/sca_tile/route.tcl flow/sca_tile/func.sdc $(TILE_COMMON)))
$(eval $(call content_stamp,$(TILE)/stamps/detail,flow/sca_tile/detail_route.tcl flow/sca_tile/func.sdc $(TILE_COMMON)))
$(eval $(call content_stamp,$(TILE)/stamps/eco,flow/common/eco.tcl flow/common/shift_hold.tcl flow/common/judge.tcl flow/common/eco_setup.tcl flow/common/eco_route.tcl flow/common/eco.sh flow/common/extract.tcl flow/common/cut_resistance.tcl flow/sca_tile/func.sdc \
  $(TILE_COMMON)))
$(eval $(call content_stamp,$(TILE)/stamps/vt,flow/common/eco_vt.tcl flow/common/judge.tcl flow/common/eco_setup.tcl flow/common/extract.tcl flow/common/cut_resistance.tcl flow/sca_tile/func.sdc \
  $(TILE_COMMON)))
$(eval $(call content_stamp,$(TILE)/stamps/final,flow/common/final.tcl flow/common/cut_resistance.tcl flow/common/stream.sh flow/common/platform.tcl))
$(eval $(call content_stamp,$(TILE)/stamps/views,flow/common/views.tcl flow/common/view_limits.py flow/common/platform.tcl flow/sca_tile/func.sdc))

# A stamp is read only once the stage before it has its output. Under make -j
# the stamps, which depend on nothing but FORCE, were otherwise read at the
# start of the run, so that an input committed while the build ran was used by
# its stage and yet seen as a change by the next make, which built the stage
# again.
$(TILE)/stamps/floorplan: | $(TILE)/synth/sca_tile.v
$(TILE)/stamps/pdn: | $(TILE)/floorplan/sca_tile.odb
$(TILE)/stamps/place: | $(TILE)/pdn/sca_tile.odb
$(TILE)/stamps/cts: | $(TILE)/place/sca_tile.odb
$(TILE)/stamps/route: | $(TILE)/cts/sca_tile.odb
$(TILE)/stamps/detail: | $(TILE)/route/sca_tile_global.odb
$(TILE)/stamps/eco: | $(TILE)/route/sca_tile.odb
$(TILE)/stamps/vt: | $(TILE)/eco/sca_tile.odb
$(TILE)/stamps/final: | $(TILE)/vt/sca_tile.odb

.PHONY: sca_tile-synth sca_tile-floorplan sca_tile-pdn sca_tile-place sca_tile-cts sca_tile-route \
        sca_tile-eco sca_tile-vt sca_tile-final sca_tile-views
sca_tile-synth: $(TILE)/synth/sca_tile.v
sca_tile-floorplan: $(TILE)/floorplan/sca_tile.odb
sca_tile-pdn: $(TILE)/pdn/sca_tile.odb
sca_tile-place: $(TILE)/place/sca_tile.odb
sca_tile-cts: $(TILE)/cts/sca_tile.odb
sca_tile-route: $(TILE)/route/sca_tile.odb
sca_tile-eco: $(TILE)/eco/sca_tile.odb
sca_tile-vt: $(TILE)/vt/sca_tile.odb
sca_tile-final: $(TILE)/final/sca_tile.gds
sca_tile-views: $(TILE)/views/sca_tile.lef

$(TILE)/synth/sca_tile.v: $(TILE)/stamps/synth
	$(TILE_ORFS) clean_synth
	$(TILE_ORFS) synth
	mkdir -p $(@D)
	cp $(TILE)/orfs/results/asap7/sca_tile/base/1_2_yosys.v $@

$(TILE)/floorplan/sca_tile.odb: $(TILE)/synth/sca_tile.v $(TILE)/stamps/floorplan
	$(call openroad_stage,$(TILE),floorplan,flow/sca_tile/floorplan.tcl)

$(TILE)/pdn/sca_tile.odb: $(TILE)/floorplan/sca_tile.odb $(TILE)/stamps/pdn
	$(call openroad_stage,$(TILE),pdn,flow/sca_tile/pdn.tcl)

$(TILE)/place/sca_tile.odb: $(TILE)/pdn/sca_tile.odb $(TILE)/stamps/place
	$(call openroad_stage,$(TILE),place,flow/sca_tile/place.tcl)

$(TILE)/cts/sca_tile.odb: $(TILE)/place/sca_tile.odb $(TILE)/stamps/cts
	$(call openroad_stage,$(TILE),cts,flow/sca_tile/cts.tcl)

$(TILE)/route/sca_tile_global.odb: $(TILE)/cts/sca_tile.odb $(TILE)/stamps/route
	$(call openroad_stage,$(TILE),route,flow/sca_tile/route.tcl)

$(TILE)/route/sca_tile.odb: $(TILE)/route/sca_tile_global.odb $(TILE)/stamps/detail
	$(call openroad_stage,$(TILE),detail_route,flow/sca_tile/detail_route.tcl)

# Timing misses left after routing are repaired on the routed design.
$(TILE)/eco/sca_tile.odb: $(TILE)/route/sca_tile.odb $(TILE)/stamps/eco
	flow/common/eco.sh sca_tile $(THREADS)

# The last timing misses are mended by Vt swaps, which need no new routing.
$(TILE)/vt/sca_tile.odb: $(TILE)/eco/sca_tile.odb $(TILE)/stamps/vt
	mkdir -p $(@D) $(TILE)/logs
	LEVEL=sca_tile openroad -no_init -no_splash -threads $(THREADS) -exit -log $(TILE)/logs/vt.log flow/common/eco_vt.tcl

$(TILE)/final/sca_tile.gds: $(TILE)/vt/sca_tile.odb $(TILE)/stamps/final
	mkdir -p $(@D) $(TILE)/logs
	LEVEL=sca_tile openroad -no_init -no_splash -threads $(THREADS) -exit -log $(TILE)/logs/final.log flow/common/final.tcl
	flow/common/stream.sh sca_tile >$(TILE)/logs/stream.log 2>&1

# Each view is written in a session of its own, one corner a session.
$(TILE)/views/sca_tile.lef: $(TILE)/final/sca_tile.gds $(TILE)/stamps/views
	mkdir -p $(@D)
	for view in SS TT FF lef; do \
	  LEVEL=sca_tile VIEW=$$view openroad -no_init -no_splash -threads $(THREADS) -exit \
	    -log $(TILE)/logs/views_$$view.log flow/common/views.tcl || exit 1; \
	done

# Views of the placed tile let the top's placement start before the tile is
# routed.
.PHONY: sca_tile-views-place
sca_tile-views-place: $(TILE)/views_place/sca_tile.lef

$(TILE)/views_place/sca_tile.lef: $(TILE)/place/sca_tile.odb $(TILE)/stamps/views
	mkdir -p $(@D)
	for view in SS TT FF lef; do \
	  LEVEL=sca_tile STAGE=place VIEW=$$view openroad -no_init -no_splash -threads $(THREADS) -exit \
	    -log $(TILE)/logs/views_place_$$view.log flow/common/views.tcl || exit 1; \
	done

# Views of the tile with its clock tree let the top's tree be built before
# the tile is routed.
.PHONY: sca_tile-views-cts
sca_tile-views-cts: $(TILE)/views_cts/sca_tile.lef

$(TILE)/views_cts/sca_tile.lef: $(TILE)/cts/sca_tile.odb $(TILE)/stamps/views
	mkdir -p $(@D)
	for view in SS TT FF lef; do \
	  LEVEL=sca_tile STAGE=cts VIEW=$$view openroad -no_init -no_splash -threads $(THREADS) -exit \
	    -log $(TILE)/logs/views_cts_$$view.log flow/common/views.tcl || exit 1; \
	done

synth: sca_tile-synth
floorplan: sca_tile-floorplan
pdn: sca_tile-pdn
place: sca_tile-place
cts: sca_tile-cts
route: sca_tile-route
final: sca_tile-final
views: sca_tile-views

# SCA_TOP
# The top level's targets, and what CI reads for its early sign-off.
SCA_TOP_EARLY = build/sca_top/synth/sca_top.v
SCA_TOP_EARLY_TARGET = sca_top-synth
-include flow/sca_top/sca_top.mk
-include flow/sca_top_eco/sca_top_eco.mk

# MODEL
# The bit-exact model's tests, and the cycle model's throughput at the top
# bench's job size (20 patches) over eight seeds, since the bench draws its
# own activations.
.PHONY: model
model:
	python3 -m pytest -q model
	@for seed in 1 2 3 4 5 6 7 8; do \
	  out=$$(python3 model/sca_cycle.py --patches 20 --seed $$seed) || exit 1; \
	  echo "$$out" | sed -n "s/^FIGURE /seed $$seed: /p"; \
	done

# SIGN-OFF AND HAND-OFF
# Every level from RTL to GDS, the sign-off of each, the tile first, and the
# project's own checks.
.PHONY: signoff handoff
signoff: sca_tile-final sca_tile-views sca_top-final sca_top_eco-final sca_top_eco-synth
	signoff run signoff/sca_tile.toml
	signoff run signoff/sca_top.toml
	signoff run signoff/sca_top_eco.toml
	$(MAKE) own-checks

HANDOFF = build/handoff
handoff: sca_tile-final sca_tile-views sca_top_eco-final
	mkdir -p $(HANDOFF)
	cp $(TILE)/final/sca_tile.gds $(TILE)/final/sca_tile.v $(TILE)/final/sca_tile.spef $(HANDOFF)/
	cp $(TILE)/views/sca_tile.lef $(TILE)/views/sca_tile_ss.lib $(TILE)/views/sca_tile_tt.lib \
	  $(TILE)/views/sca_tile_ff.lib $(HANDOFF)/
	cp $(ECO)/final/sca_top.gds $(ECO)/final/sca_top.v $(ECO)/final/sca_top.spef $(HANDOFF)/
	cp flow/sca_tile/func.sdc $(HANDOFF)/sca_tile_func.sdc
	cp flow/sca_tile/shift.sdc $(HANDOFF)/sca_tile_shift.sdc
	cp flow/sca_top/func.sdc $(HANDOFF)/sca_top_func.sdc
	cp flow/sca_top/shift.sdc $(HANDOFF)/sca_top_shift.sdc

# CI
# The function checks, with coverage and mutants, as CI runs them.
SIGNOFF_FUNCTION_CHECKS = lock,design,bench,coverage,mutants
FLOORPLAN_CHECKS = sca_tile

ci:
	$(MAKE) sca_top_eco-src
	SIGNOFF_FUNCTION_CHECKS=$(SIGNOFF_FUNCTION_CHECKS) SCA_TOP_EARLY=$(SCA_TOP_EARLY) \
	  SCA_TOP_EARLY_TARGET=$(SCA_TOP_EARLY_TARGET) FLOORPLAN_CHECKS="$(FLOORPLAN_CHECKS)" scripts/ci.sh

clean:
	rm -rf $(TILE) build/ci
-include flow/own_checks.mk
