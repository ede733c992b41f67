# OWN CHECKS
# The project's own sign-off scripts. They read what the flow has built and
# build nothing, so a missing layout or netlist fails them.
OWN = build/own
OWN_LEVELS = sca_tile sca_top
OWN_CORNERS = SS FF
OWN_RUN = scripts/own/run.sh
OWN_STA = sta -no_splash -exit
OWN_OPENROAD = openroad -no_init -no_splash -exit

# The top's checks read the layout of its reset rounds ECO, and its RTL
# check the ECO's patch on the RTL. Utilization can be measured on another
# database of a level, for example OWN_ODB_sca_tile=build/sca_tile/route/sca_tile.odb.
OWN_FINAL_sca_tile ?= build/sca_tile/final
OWN_FINAL_sca_top ?= build/sca_top_eco/final
OWN_RTL_PATCH_sca_top ?= eco/sca_top_reset_rounds.patch
final_odb = $(OWN_FINAL_$(1))/$(1).odb
final_netlist = $(OWN_FINAL_$(1))/$(1).v
own_odb = $(or $(OWN_ODB_$(1)),$(call final_odb,$(1)))

.PHONY: own-checks own-flat-timing own-clock-tree own-utilization own-scan-shift own-reset-xcheck own-reset-model \
  own-bad-inputs

# Every check runs, whatever fails before it.
own-checks:
	@$(MAKE) --no-print-directory -k own-flat-timing own-clock-tree own-utilization own-scan-shift own-reset-xcheck \
	  own-reset-model own-reset-states own-views

# FLAT TIMING AND CLOCK TREE
# One session a level and corner. The top links the tile's netlist into all
# eight instances.
define own_sta_checks
.PHONY: own-flat-timing-$(1)-$(2) own-clock-tree-$(1)-$(2)
own-flat-timing: own-flat-timing-$(1)-$(2)
own-clock-tree: own-clock-tree-$(1)-$(2)

own-flat-timing-$(1)-$(2):
	@LEVEL=$(1) CORNER=$(2) TOP_FINAL=$(OWN_FINAL_sca_top) $(OWN_RUN) "flat timing $(1) $(2)" $(OWN)/flat_timing/$(1)_$(2).log sta \
	  $(OWN_STA) scripts/own/flat_timing.tcl

own-clock-tree-$(1)-$(2):
	@LEVEL=$(1) CORNER=$(2) TOP_FINAL=$(OWN_FINAL_sca_top) $(OWN_RUN) "clock tree $(1) $(2)" $(OWN)/clock_tree/$(1)_$(2).log sta \
	  $(OWN_STA) scripts/own/clock_tree.tcl
endef
$(foreach level,$(OWN_LEVELS),$(foreach corner,$(OWN_CORNERS),$(eval $(call own_sta_checks,$(level),$(corner)))))

# UTILIZATION, SCAN SHIFT AND RESET X CHECK
# The top's chains run through the tiles, so its trace reads the tile's.
define own_level_checks
.PHONY: own-utilization-$(1) own-scan-shift-$(1) own-reset-xcheck-$(1) own-reset-xcheck-$(1)-netlist
own-utilization: own-utilization-$(1)
own-scan-shift: own-scan-shift-$(1)
own-reset-xcheck: own-reset-xcheck-$(1) own-reset-xcheck-$(1)-netlist

own-utilization-$(1):
	@LEVEL=$(1) DESIGN=$(call own_odb,$(1)) $(OWN_RUN) "utilization $(1)" $(OWN)/utilization/$(1).log openroad \
	  $(OWN_OPENROAD) scripts/own/utilization.tcl

own-scan-shift-$(1): $(if $(filter sca_top,$(1)),own-scan-shift-sca_tile)
	@LEVEL=$(1) DESIGN=$(call final_odb,$(1)) TABLE=$(OWN)/scan_shift/$(1)/chains.txt \
	  $(if $(filter sca_top,$(1)),TILE_TABLE=$(OWN)/scan_shift/sca_tile/chains.txt) \
	  $(OWN_RUN) "scan chains $(1)" $(OWN)/scan_shift/$(1)/trace.log openroad $(OWN_OPENROAD) scripts/own/scan_chains.tcl
	@$(OWN_RUN) "scan shift $(1)" $(OWN)/scan_shift/$(1)/shift.log iverilog \
	  scripts/own/scan_shift.sh $(1) $(call final_netlist,$(1)) $(OWN)/scan_shift/$(1)/chains.txt $(OWN)/scan_shift/$(1) \
	  $(if $(filter sca_top,$(1)),$(call final_netlist,sca_tile))

own-reset-xcheck-$(1):
	@$(OWN_RUN) "reset xcheck $(1) RTL" $(OWN)/reset_xcheck/$(1)_rtl.log iverilog \
	  scripts/own/reset_xcheck.sh $(1) $(OWN)/reset_xcheck/$(1)_rtl $(OWN_RTL_PATCH_$(1))

own-reset-xcheck-$(1)-netlist:
	@$(OWN_RUN) "reset xcheck $(1) netlist" $(OWN)/reset_xcheck/$(1)_netlist.log iverilog \
	  scripts/own/reset_xcheck.sh $(1) $(OWN)/reset_xcheck/$(1)_netlist $(call final_netlist,$(1)) \
	  $(if $(filter sca_top,$(1)),$(call final_netlist,sca_tile))
endef
$(foreach level,$(OWN_LEVELS),$(eval $(call own_level_checks,$(level))))

# RESET HANDSHAKE MODEL
# The compute reset handshake of the reset rounds ECO, in a two-clock model
# with random clock periods and random resets of both domains.
own-reset-model:
	@$(OWN_RUN) "reset handshake model" $(OWN)/reset_model/rounds.log iverilog \
	  scripts/own/reset_handshake_model.sh $(OWN)/reset_model/rounds 800 ROUNDS=6

# Every order of the two clocks' edges, metastable capture and reset of either
# domain, from a hand-written model of the same handshake.
own-reset-states:
	@$(OWN_RUN) "reset handshake states" $(OWN)/reset_model/states.log python3 \
	  python3 scripts/own/reset_handshake_states.py 6

# HAND-OFF VIEWS
# The tile's views load in a fresh session with the top's final DEF (the
# LEF, in openroad) or its final netlist and SPEF (each Liberty, in sta).
OWN_TILE_VIEWS ?= build/sca_tile/views
OWN_TOP_FINAL = $(OWN_FINAL_sca_top)
own_views_env = TILE_VIEWS=$(OWN_TILE_VIEWS) TOP_DEF=$(OWN_TOP_FINAL)/sca_top.def \
  TOP_NETLIST=$(OWN_TOP_FINAL)/sca_top.v TOP_SPEF=$(OWN_TOP_FINAL)/sca_top.spef
.PHONY: own-views own-views-lef own-views-SS own-views-TT own-views-FF own-bad-views
own-views: own-views-lef own-views-SS own-views-TT own-views-FF

own-views-lef:
	@VIEW=lef $(own_views_env) $(OWN_RUN) "views lef" $(OWN)/views/lef.log openroad \
	  $(OWN_OPENROAD) scripts/own/views_load.tcl

own-views-%:
	@VIEW=$* $(own_views_env) $(OWN_RUN) "views $*" $(OWN)/views/$*.log sta $(OWN_STA) scripts/own/views_load.tcl

# BAD INPUTS
# Each check on an input that it must refuse, on the tile at the slow corner.
# The reset x check refuses one on the top as well, whose reset handshake only
# its bench exercises.
.PHONY: own-bad-flat-timing own-bad-clock-tree own-bad-utilization own-bad-scan-shift own-bad-reset-xcheck \
  own-bad-reset-xcheck-top own-bad-reset-model own-bad-reset-model-two own-bad-reset-states
own-bad-inputs:
	@$(MAKE) --no-print-directory -k own-bad-flat-timing own-bad-clock-tree own-bad-utilization own-bad-scan-shift \
	  own-bad-reset-xcheck own-bad-reset-xcheck-top own-bad-reset-model own-bad-reset-model-two own-bad-reset-states own-bad-views

# The tile's slow Liberty view cut off halfway
own-bad-views:
	@mkdir -p $(OWN)/bad/views
	@test -f $(OWN_TILE_VIEWS)/sca_tile_ss.lib || { echo "FAIL bad input of views: no $(OWN_TILE_VIEWS)/sca_tile_ss.lib"; exit 1; }
	@head -c $$(( $$(stat -c %s $(OWN_TILE_VIEWS)/sca_tile_ss.lib) / 2 )) $(OWN_TILE_VIEWS)/sca_tile_ss.lib \
	  >$(OWN)/bad/views/sca_tile_ss.lib
	@VIEW=SS TILE_VIEWS=$(OWN)/bad/views TOP_NETLIST=$(OWN_TOP_FINAL)/sca_top.v TOP_SPEF=$(OWN_TOP_FINAL)/sca_top.spef \
	  EXPECT="Liberty does not load" $(OWN_RUN) "bad input of views" $(OWN)/bad/views.log sta $(OWN_STA) \
	  scripts/own/views_load.tcl

own-bad-flat-timing:
	@LEVEL=sca_tile CORNER=SS SDC=tests/cases/own_accumulate_multicycle.sdc EXPECT="accumulate: .* [1-9][0-9]* exceptions" \
	  $(OWN_RUN) "bad input of flat timing" $(OWN)/bad/flat_timing.log sta $(OWN_STA) scripts/own/flat_timing.tcl

own-bad-clock-tree:
	@LEVEL=sca_tile CORNER=SS SDC=tests/cases/own_slow_clock_leaf.sdc EXPECT="sca_tile skew" \
	  $(OWN_RUN) "bad input of clock tree" $(OWN)/bad/clock_tree.log sta $(OWN_STA) scripts/own/clock_tree.tcl

own-bad-utilization:
	@LEVEL=sca_tile DESIGN=tests/cases/own_dense_slvt.def EXPECT="SLVT share" \
	  $(OWN_RUN) "bad input of utilization" $(OWN)/bad/utilization.log openroad $(OWN_OPENROAD) scripts/own/utilization.tcl

# The tile's netlist with one clock gate closed in shift, against the chains
# traced from the tile's own layout
own-bad-scan-shift: own-scan-shift-sca_tile
	@mkdir -p $(OWN)/bad/scan_shift $(OWN)/bad/scan_shift_netlist
	@DESIGN=$(call final_odb,sca_tile) NETLIST=$(OWN)/bad/scan_shift_netlist/sca_tile.v $(OWN_OPENROAD) \
	  tests/cases/own_scan_gate_tied_low.tcl >$(OWN)/bad/scan_shift/eco.log 2>&1 \
	  || { echo "FAIL bad input of scan shift: no netlist, see $(OWN)/bad/scan_shift/eco.log"; exit 1; }
	@EXPECT="chain [0-9]+: .* bits wrong" $(OWN_RUN) "bad input of scan shift" $(OWN)/bad/scan_shift/shift.log iverilog \
	  scripts/own/scan_shift.sh sca_tile $(OWN)/bad/scan_shift_netlist/sca_tile.v $(OWN)/scan_shift/sca_tile/chains.txt \
	  $(OWN)/bad/scan_shift

own-bad-reset-xcheck:
	@EXPECT="shadow_ready: unknown" $(OWN_RUN) "bad input of reset xcheck" $(OWN)/bad/reset_xcheck.log iverilog \
	  scripts/own/reset_xcheck.sh sca_tile $(OWN)/bad/reset_xcheck tests/cases/own_shadow_full_without_reset.patch

# The top's reset request without its power-up clear
own-bad-reset-xcheck-top:
	@EXPECT="ahb_resp: unknown" $(OWN_RUN) "bad input of reset xcheck sca_top" $(OWN)/bad/reset_xcheck_top.log iverilog \
	  scripts/own/reset_xcheck.sh sca_top $(OWN)/bad/reset_xcheck_top tests/cases/own_reset_request_without_clear.patch

# The frozen RTL's handshake, which clears its request while both domains are
# in reset, and the rounds ECO's with two rounds instead of three
own-bad-reset-model:
	@EXPECT="seeds failed" $(OWN_RUN) "bad input of reset handshake model" $(OWN)/bad/reset_model.log iverilog \
	  scripts/own/reset_handshake_model.sh $(OWN)/bad/reset_model 200

# The three rounds of the handshake before its rounds were counted to six
own-bad-reset-states:
	@EXPECT="3 rounds: engine_alive rises" $(OWN_RUN) "bad input of reset handshake states" $(OWN)/bad/reset_states.log \
	  python3 python3 scripts/own/reset_handshake_states.py 3

own-bad-reset-model-two:
	@EXPECT="seeds failed" $(OWN_RUN) "bad input of reset handshake model, two rounds" $(OWN)/bad/reset_model_two.log \
	  iverilog scripts/own/reset_handshake_model.sh $(OWN)/bad/reset_model_two 200 ROUNDS=2
