TOP = build/sca_top
TOP_THREADS = 4
TOP_ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile NUM_CORES=$(TOP_THREADS) DONT_USE_CELLS="$(FLOW_DONT_USE)" \
           TILE_VIEWS=$(PROJECT_DIR)/$(TILE_EARLY_VIEWS) \
           DESIGN_CONFIG=$(PROJECT_DIR)/flow/sca_top/config.mk WORK_HOME=$(PROJECT_DIR)/$(TOP)/orfs
TOP_COMMON = flow/common/platform.tcl flow/common/scan.tcl flow/common/checks.tcl flow/sca_top/libraries.tcl \
             flow/sca_top/settings.tcl
# The top is synthesized and placed on the views of the tile with its clock
# tree, while the tile routes: the abstract's pins and obstructions are the
# same as the final one's. The top's tree, its routing and every later stage
# take the final views: the tree-stage view put the tile's registers 177.4 ps
# behind its pin at SS and the final view 125.4 ps, and a top tree balanced to
# the early figure leaves the top's registers about 52 ps after the tiles'.
TILE_EARLY_VIEWS ?= $(TILE)/views_cts
TILE_VIEWS ?= $(TILE)/views
TILE_TREE_VIEWS ?= $(TILE_VIEWS)
TOP_TILE_VIEWS = $(TILE_EARLY_VIEWS)/sca_tile.lef
TOP_TILE_TIMING = $(TILE_TREE_VIEWS)/sca_tile.lef $(TILE_TREE_VIEWS)/sca_tile_ss.lib $(TILE_TREE_VIEWS)/sca_tile_tt.lib \
                  $(TILE_TREE_VIEWS)/sca_tile_ff.lib $(TILE_TREE_VIEWS)/sca_tile_clock_ss.txt
export TILE_VIEWS

# Synthesis, floorplan, grid and placement need the tile's abstract, and run
# again only when its content changes: the tile's tree and routing change its
# timing, not its pins or obstructions. Placement takes its timing weights
# from the early views as they were. The tree is built to the tile's clock
# latency, so it runs again when the final views change.
$(eval $(call content_stamp,$(TOP)/stamps/tile_abstract,$(TOP_TILE_VIEWS)))
$(eval $(call content_stamp,$(TOP)/stamps/tile_timing,$(TOP_TILE_TIMING)))
$(TOP)/stamps/tile_abstract: | $(TOP_TILE_VIEWS)
$(TOP)/stamps/tile_timing: | $(TILE_TREE_VIEWS)/sca_tile.lef

$(eval $(call content_stamp,$(TOP)/stamps/synth,$(call design_files,sca_top) designs/sca_top.json \
  flow/common/asap7.mk flow/common/synth.tcl flow/sca_top/config.mk flow/sca_top/func.sdc))
$(eval $(call content_stamp,$(TOP)/stamps/floorplan,flow/sca_top/floorplan.tcl $(TOP_COMMON)))
$(eval $(call content_stamp,$(TOP)/stamps/pdn,flow/sca_top/pdn.tcl $(TOP_COMMON)))
$(eval $(call content_stamp,$(TOP)/stamps/place,flow/sca_top/place.tcl flow/sca_top/scan.tcl flow/sca_top/func.sdc $(TOP_COMMON)))
$(eval $(call content_stamp,$(TOP)/stamps/cts,flow/sca_top/cts.tcl flow/sca_top/clock_trunk.tcl flow/common/clock_tree.tcl flow/common/shift_hold.tcl flow/sca_top/scan.tcl \
  flow/sca_top/func.sdc $(TOP_COMMON)))
$(eval $(call content_stamp,$(TOP)/stamps/route,flow/sca_top/route.tcl flow/sca_top/detours.tcl flow/common/shift_hold.tcl \
  flow/sca_top/clock_trunk.tcl flow/common/clock_tree.tcl flow/sca_top/func.sdc $(TOP_COMMON)))
$(eval $(call content_stamp,$(TOP)/stamps/detail,flow/sca_top/detail_route.tcl flow/sca_top/func.sdc $(TOP_COMMON)))
$(eval $(call content_stamp,$(TOP)/stamps/eco,flow/common/eco.tcl flow/common/shift_hold.tcl flow/common/judge.tcl flow/common/clock_tree.tcl flow/common/eco_setup.tcl flow/common/eco_route.tcl flow/common/eco.sh flow/common/extract.tcl flow/common/cut_resistance.tcl flow/sca_top/eco_access_nets.txt flow/sca_top/eco_edits.tcl flow/sca_top/func.sdc \
  $(TOP_COMMON)))
$(eval $(call content_stamp,$(TOP)/stamps/mend,flow/sca_top/mend.tcl flow/common/eco_setup.tcl flow/common/clock_tree.tcl flow/common/extract.tcl \
  flow/common/cut_resistance.tcl flow/sca_top/func.sdc $(TOP_COMMON)))
$(eval $(call content_stamp,$(TOP)/stamps/supply,flow/sca_top/tile_supply.tcl $(TOP_COMMON)))
$(eval $(call content_stamp,$(TOP)/stamps/vt,flow/common/eco_vt.tcl flow/common/judge.tcl flow/common/eco_setup.tcl flow/common/extract.tcl flow/common/cut_resistance.tcl flow/sca_top/func.sdc \
  $(TOP_COMMON)))
$(eval $(call content_stamp,$(TOP)/stamps/final,flow/common/final.tcl flow/common/cut_resistance.tcl flow/common/stream.sh flow/common/platform.tcl))

# Each stamp is read once the stage before it has its output (see the tile's).
$(TOP)/stamps/floorplan: | $(TOP)/synth/sca_top.v
$(TOP)/stamps/pdn: | $(TOP)/floorplan/sca_top.odb
$(TOP)/stamps/place: | $(TOP)/pdn/sca_top.odb
$(TOP)/stamps/cts: | $(TOP)/place/sca_top.odb
$(TOP)/stamps/route: | $(TOP)/cts/sca_top.odb
$(TOP)/stamps/detail: | $(TOP)/route/sca_top_global.odb
$(TOP)/stamps/eco: | $(TOP)/route/sca_top.odb
$(TOP)/stamps/mend: | $(TOP)/eco/sca_top.odb
$(TOP)/stamps/supply: | $(TOP)/mend/sca_top.odb
$(TOP)/stamps/vt: | $(TOP)/supply/sca_top.odb
$(TOP)/stamps/final: | $(TOP)/vt/sca_top.odb

# openroad stage of the top: stage name, tile's views
define top_stage
	mkdir -p $(TOP)/logs $(TOP)/reports $(TOP)/$(1)
	TILE_VIEWS=$(2) openroad -no_init -no_splash -threads $(TOP_THREADS) -exit \
	  -log $(TOP)/logs/$(1).log flow/sca_top/$(1).tcl
endef

.PHONY: sca_top-synth sca_top-floorplan sca_top-pdn sca_top-place sca_top-cts sca_top-route sca_top-eco sca_top-mend sca_top-vt \
        sca_top-final
sca_top-synth: $(TOP)/synth/sca_top.v
sca_top-floorplan: $(TOP)/floorplan/sca_top.odb
sca_top-pdn: $(TOP)/pdn/sca_top.odb
sca_top-place: $(TOP)/place/sca_top.odb
sca_top-cts: $(TOP)/cts/sca_top.odb
sca_top-route: $(TOP)/route/sca_top.odb
sca_top-eco: $(TOP)/eco/sca_top.odb
sca_top-mend: $(TOP)/mend/sca_top.odb
sca_top-vt: $(TOP)/vt/sca_top.odb
sca_top-final: $(TOP)/final/sca_top.gds

# The tile is a black box in the top's synthesis, read from its views.
$(TOP)/synth/sca_top.v: $(TOP)/stamps/synth $(TOP)/stamps/tile_abstract
	$(TOP_ORFS) clean_synth
	$(TOP_ORFS) synth
	mkdir -p $(@D)
	cp $(TOP)/orfs/results/asap7/sca_top/base/1_2_yosys.v $@

$(TOP)/floorplan/sca_top.odb: $(TOP)/synth/sca_top.v $(TOP)/stamps/floorplan $(TOP)/stamps/tile_abstract
	$(call top_stage,floorplan,$(TILE_EARLY_VIEWS))

# The bump points for sign-off's power sources are written beside the grid.
$(TOP)/pdn/sca_top.odb: $(TOP)/floorplan/sca_top.odb $(TOP)/stamps/pdn
	$(call top_stage,pdn,$(TILE_EARLY_VIEWS))

$(TOP)/place/sca_top.odb: $(TOP)/pdn/sca_top.odb $(TOP)/stamps/place
	$(call top_stage,place,$(TILE_EARLY_VIEWS))

$(TOP)/cts/sca_top.odb: $(TOP)/place/sca_top.odb $(TOP)/stamps/cts $(TOP)/stamps/tile_timing
	$(call top_stage,cts,$(TILE_TREE_VIEWS))

$(TOP)/route/sca_top_global.odb: $(TOP)/cts/sca_top.odb $(TOP)/stamps/route $(TOP)/stamps/tile_timing
	$(call top_stage,route,$(TILE_TREE_VIEWS))

$(TOP)/route/sca_top.odb: $(TOP)/route/sca_top_global.odb $(TOP)/stamps/detail $(TOP)/stamps/tile_timing
	$(call top_stage,detail_route,$(TILE_TREE_VIEWS))

# The ECO and every later stage time the top on the tile's final views.
$(TOP)/eco/sca_top.odb: $(TOP)/route/sca_top.odb $(TOP)/stamps/eco $(TILE)/views/sca_tile.lef
	flow/common/eco.sh sca_top $(TOP_THREADS)

# The mend edits the ECO's routed database where sign-off found misses that
# the ECO's repairs do not reach (flow/sca_top/mend.tcl).
$(TOP)/mend/sca_top.odb: $(TOP)/eco/sca_top.odb $(TOP)/stamps/mend $(TILE)/views/sca_tile.lef
	mkdir -p $(@D) $(TOP)/logs $(TOP)/reports
	LEVEL=sca_top openroad -no_init -no_splash -threads $(TOP_THREADS) -exit -log $(TOP)/logs/mend.log flow/sca_top/mend.tcl

# The tile's supply pins and the cuts on them follow the tile's final LEF.
$(TOP)/supply/sca_top.odb: $(TOP)/mend/sca_top.odb $(TOP)/stamps/supply $(TILE)/views/sca_tile.lef
	mkdir -p $(@D) $(TOP)/logs
	DESIGN=$(TOP)/mend/sca_top.odb DEF=$(TOP)/supply/sca_top_eco.def openroad -no_init -no_splash -exit \
	  -log $(TOP)/logs/supply_def.log flow/sca_top/tile_supply.tcl
	DEF=$(TOP)/supply/sca_top_eco.def OUTPUT=$@ openroad -no_init -no_splash -exit \
	  -log $(TOP)/logs/supply.log flow/sca_top/tile_supply.tcl

# The last timing misses are mended by Vt swaps, which need no new routing.
$(TOP)/vt/sca_top.odb: $(TOP)/supply/sca_top.odb $(TOP)/stamps/vt
	mkdir -p $(@D) $(TOP)/logs
	LEVEL=sca_top openroad -no_init -no_splash -threads $(TOP_THREADS) -exit -log $(TOP)/logs/vt.log flow/common/eco_vt.tcl

$(TOP)/final/sca_top.gds: $(TOP)/vt/sca_top.odb $(TOP)/stamps/final $(TILE)/final/sca_tile.gds
	mkdir -p $(@D) $(TOP)/logs
	LEVEL=sca_top openroad -no_init -no_splash -threads $(TOP_THREADS) -exit -log $(TOP)/logs/final.log flow/common/final.tcl
	GDS_ALLOW_EMPTY="fakeram.*" flow/common/stream.sh sca_top $(TILE)/views/sca_tile.lef $(TILE)/final/sca_tile.gds \
	  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef \
	  >$(TOP)/logs/stream.log 2>&1

# Sign-off's configuration includes the committed copy of the bump points,
# which this refreshes from the built grid.
.PHONY: sca_top-bumps
sca_top-bumps: $(TOP)/pdn/sca_top.odb
	cp $(TOP)/pdn/power_sources.toml flow/sca_top/power_sources.toml

synth: sca_top-synth
floorplan: sca_top-floorplan
pdn: sca_top-pdn
place: sca_top-place
cts: sca_top-cts
route: sca_top-route
final: sca_top-final

.PHONY: sca_top-clean
sca_top-clean:
	rm -rf $(TOP)/orfs $(TOP)/synth $(TOP)/floorplan $(TOP)/pdn $(TOP)/place $(TOP)/logs $(TOP)/reports
