# RESET ROUNDS ECO OF THE TOP
# The signed-off top (build/sca_top/final) stays as the flow above builds it.
# The ECO applies its patches to a copy of the RTL and testbench, synthesizes
# the copy for equivalence, and edits the top's final database by script.
ECO = build/sca_top_eco
ECO_PATCHES = eco/sca_top_reset_rounds.patch eco/sca_top_reset_triple_test.patch \
  eco/sca_top_reset_rounds_constraints.patch
ECO_FILES = $(call design_files,sca_top_eco)

$(eval $(call content_stamp,$(ECO)/stamps/src,$(call design_files,sca_top) tb/sca_top_tb.sv flow/sca_top/func.sdc \
  flow/sca_top/shift.sdc $(ECO_PATCHES)))
$(eval $(call content_stamp,$(ECO)/stamps/synth,designs/sca_top_eco.json flow/common/asap7.mk flow/common/synth.tcl \
  flow/sca_top/config.mk flow/sca_top/func.sdc))
$(eval $(call content_stamp,$(ECO)/stamps/eco,flow/sca_top_eco/eco.tcl flow/common/eco_setup.tcl $(TOP_COMMON)))
$(eval $(call content_stamp,$(ECO)/stamps/final,flow/sca_top_eco/final.tcl flow/common/cut_resistance.tcl \
  flow/common/stream.sh flow/common/platform.tcl))
$(ECO)/stamps/eco: | $(TOP)/final/sca_top.gds
$(eval $(call content_stamp,$(ECO)/stamps/mend,flow/sca_top_eco/mend.tcl flow/sca_top_eco/markers.tcl flow/common/eco_setup.tcl $(TOP_COMMON)))
$(ECO)/stamps/mend: | $(ECO)/hold/sca_top.odb
$(eval $(call content_stamp,$(ECO)/stamps/names,flow/sca_top_eco/names.tcl))
$(eval $(call content_stamp,$(ECO)/stamps/reroute,flow/sca_top_eco/reroute.tcl flow/sca_top_eco/markers.tcl flow/common/eco_setup.tcl $(TOP_COMMON)))
$(ECO)/stamps/reroute: | $(ECO)/mend/sca_top.odb
$(ECO)/stamps/names: | $(ECO)/reroute/sca_top.odb
$(eval $(call content_stamp,$(ECO)/stamps/hold,flow/sca_top_eco/hold.tcl flow/sca_top_eco/hold_endpoints.txt \
  flow/common/eco_setup.tcl $(TOP_COMMON)))
$(ECO)/stamps/hold: | $(ECO)/eco/sca_top.odb
$(ECO)/stamps/final: | $(ECO)/names/sca_top.odb

.PHONY: sca_top_eco-src sca_top_eco-synth sca_top_eco-eco sca_top_eco-mend sca_top_eco-reroute sca_top_eco-hold sca_top_eco-final \
  sca_top_eco-hold-endpoints
sca_top_eco-src: $(ECO)/src/patched
sca_top_eco-synth: $(ECO)/synth/sca_top.v
sca_top_eco-eco: $(ECO)/eco/sca_top.odb
sca_top_eco-mend: $(ECO)/mend/sca_top.odb
sca_top_eco-hold: $(ECO)/hold/sca_top.odb
sca_top_eco-reroute: $(ECO)/reroute/sca_top.odb
sca_top_eco-final: $(ECO)/final/sca_top.gds

$(ECO)/src/patched: $(ECO)/stamps/src
	rm -rf $(ECO)/src
	mkdir -p $(ECO)/src
	tar -cf - rtl tb flow/sca_top/func.sdc flow/sca_top/shift.sdc | tar -xf - -C $(ECO)/src
	for patch in $(ECO_PATCHES); do patch -s -d $(ECO)/src -p1 <$$patch || exit 1; done
	touch $@

# The tile is a black box, as in the top's own synthesis.
$(ECO)/synth/sca_top.v: $(ECO)/src/patched $(ECO)/stamps/synth $(TOP)/stamps/tile_abstract
	$(TOP_ORFS) WORK_HOME=$(PROJECT_DIR)/$(ECO)/orfs \
	  VERILOG_FILES="$(addprefix $(PROJECT_DIR)/,$(filter-out $(ECO)/src/rtl/sca_tile%.sv,$(ECO_FILES)))" clean_synth synth
	mkdir -p $(@D)
	cp $(ECO)/orfs/results/asap7/sca_top/base/1_2_yosys.v $@

$(ECO)/eco/sca_top.odb: $(TOP)/final/sca_top.gds $(ECO)/stamps/eco
	mkdir -p $(ECO)/logs
	LEVEL=sca_top openroad -no_init -no_splash -exit -log $(ECO)/logs/eco.log flow/sca_top_eco/eco.tcl

# The mend routes the nets in the ECO route's violations, with their
# neighbours, and the hold stage's nets.
$(ECO)/mend/sca_top.odb: $(ECO)/hold/sca_top.odb $(ECO)/stamps/mend
	LEVEL=sca_top openroad -no_init -no_splash -exit -log $(ECO)/logs/mend.log flow/sca_top_eco/mend.tcl

# The mend's route may leave a few violations on the nets that it routed;
# they are routed again with their neighbours.
$(ECO)/reroute/sca_top.odb: $(ECO)/mend/sca_top.odb $(ECO)/stamps/reroute
	LEVEL=sca_top openroad -no_init -no_splash -exit -log $(ECO)/logs/reroute.log flow/sca_top_eco/reroute.tcl

$(ECO)/names/sca_top.odb: $(ECO)/reroute/sca_top.odb $(ECO)/stamps/names
	openroad -no_init -no_splash -exit -log $(ECO)/logs/names.log flow/sca_top_eco/names.tcl

# Buffers in front of the top registers that flat timing at FF reads under
# 5 ps of hold. The list is generated on the final layout before this stage
# (HOLD_FROM, the final folder of a build without the hold stage's buffers).
$(ECO)/hold/sca_top.odb: $(ECO)/eco/sca_top.odb $(ECO)/stamps/hold
	LEVEL=sca_top openroad -no_init -no_splash -exit -log $(ECO)/logs/hold.log flow/sca_top_eco/hold.tcl

HOLD_FROM ?= $(ECO)/final
sca_top_eco-hold-endpoints:
	LEVEL=sca_top CORNER=FF TOP_FINAL=$(HOLD_FROM) SDC=$(ECO)/src/flow/sca_top/func.sdc HOLD_TARGET=5 \
	  sta -no_splash -exit flow/sca_top_eco/hold_endpoints.tcl

$(ECO)/final/sca_top.gds: $(ECO)/names/sca_top.odb $(ECO)/stamps/final $(TILE)/final/sca_tile.gds
	mkdir -p $(ECO)/final $(ECO)/logs
	openroad -no_init -no_splash -threads $(TOP_THREADS) -exit -log $(ECO)/logs/final.log flow/sca_top_eco/final.tcl
	FINAL_DIR=$(ECO)/final GDS_ALLOW_EMPTY="fakeram.*" flow/common/stream.sh sca_top $(TILE)/views/sca_tile.lef \
	  $(TILE)/final/sca_tile.gds $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef \
	  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef >$(ECO)/logs/stream.log 2>&1
