# REDUCED OUTLINE
# The reduced revision of both levels, in build folders of their own. Each level starts from
# the base's synthesized netlist, since the function is frozen, and its block folder
# (flow/ingress_pipe_reduced, flow/ingress_cluster_reduced) sources the base's files and
# changes the outline. The tree stage stitches the chains in the order that the base's final
# database has (flow/scripts/scan_keep.tcl), so that make builds the base to its final
# stage first. PIPE_BASE_ORDER and TOP_BASE_ORDER name another base stage to read the order
# from, for trials before the base is routed.
PIPE_REDUCED := $(BUILD)/ingress_pipe_reduced
TOP_REDUCED := $(BUILD)/ingress_cluster_reduced
PIPE_REDUCED_SETUP := $(PIPE_SETUP) flow/ingress_pipe_reduced/setup.tcl
TOP_REDUCED_SETUP := $(TOP_SETUP) flow/ingress_cluster_reduced/setup.tcl
PIPE_REDUCED_CLOCK := flow/ingress_pipe/clock.tcl flow/ingress_pipe_reduced/clock.tcl
TOP_REDUCED_CLOCK := flow/ingress_cluster/clock.tcl flow/ingress_cluster_reduced/clock.tcl
PIPE_BASE_ORDER ?= 6_final
TOP_BASE_ORDER ?= 6_final

.PHONY: pipe-reduced top-reduced place-reduced signoff-reduced clean-pipe-reduced clean-top-reduced \
  pipe-reduced-floorplan pipe-reduced-gplace pipe-reduced-place pipe-reduced-abstract pipe-reduced-early-abstract \
  pipe-reduced-cts pipe-reduced-grt pipe-reduced-route pipe-reduced-eco pipe-reduced-final pipe-reduced-gds \
  top-reduced-floorplan top-reduced-gplace top-reduced-place top-reduced-cts top-reduced-grt top-reduced-route \
  top-reduced-eco top-reduced-final top-reduced-gds

place-reduced: pipe-reduced top-reduced

# INGRESS_PIPE, REDUCED
pipe-reduced: pipe-reduced-gds pipe-reduced-abstract
pipe-reduced-floorplan: $(PIPE_REDUCED)/2_floorplan.odb
pipe-reduced-gplace: $(PIPE_REDUCED)/3_1_gplace.odb
pipe-reduced-place: $(PIPE_REDUCED)/3_place.odb $(PIPE_REDUCED)/reports/place.png
pipe-reduced-abstract: $(PIPE_REDUCED)/abstract/ingress_pipe.lef
pipe-reduced-cts: $(PIPE_REDUCED)/4_cts.odb
pipe-reduced-grt: $(PIPE_REDUCED)/5_1_grt.odb
pipe-reduced-route: $(PIPE_REDUCED)/5_route.odb
pipe-reduced-eco: $(PIPE_REDUCED)/5_2_eco.odb
pipe-reduced-final: $(PIPE_REDUCED)/6_final.odb
pipe-reduced-gds: $(PIPE_REDUCED)/6_final.gds $(PIPE_REDUCED)/reports/final.png

$(PIPE_REDUCED)/1_synth.v: $(PIPE)/1_synth.v
	mkdir -p $(@D) && cp $< $@.partial && mv $@.partial $@

$(PIPE_REDUCED)/stamps/floorplan: FORCE | $(PIPE_REDUCED)/1_synth.v
	@$(call STAMP,$(PIPE_CHECKS)) $(PIPE_REDUCED)/1_synth.v flow/floorplan.tcl $(LIBRARY) $(PIPE_REDUCED_SETUP) \
	  flow/ingress_pipe/floorplan.tcl flow/ingress_pipe_reduced/floorplan.tcl
$(PIPE_REDUCED)/2_floorplan.odb: $(PIPE_REDUCED)/stamps/floorplan
	$(call run,ingress_pipe_reduced,$(PIPE_SDC),,$(OPENROAD) flow/floorplan.tcl,2_floorplan,$(PIPE_CHECKS))

$(PIPE_REDUCED)/stamps/gplace: FORCE | $(PIPE_REDUCED)/2_floorplan.odb $(PIPE_REDUCED)/base_chains.txt
	@$(call STAMP,$(PIPE_CHECKS)) $(PIPE_REDUCED)/2_floorplan.odb $(PIPE_REDUCED)/base_chains.txt flow/global_place.tcl \
	  flow/scripts/scan.tcl flow/scripts/scan_keep.tcl $(LIBRARY) \
	  $(PIPE_REDUCED_SETUP) $(PIPE_REDUCED_CLOCK) $(wildcard $(dir $(PIPE_SDC))*) $(SIGNOFF_SDC)
$(PIPE_REDUCED)/3_1_gplace.odb: $(PIPE_REDUCED)/stamps/gplace
	$(call run,ingress_pipe_reduced,$(PIPE_SDC),,$(OPENROAD) flow/global_place.tcl,3_1_gplace,$(PIPE_CHECKS))

$(PIPE_REDUCED)/stamps/place: FORCE | $(PIPE_REDUCED)/3_1_gplace.odb
	@$(call STAMP,$(PIPE_CHECKS)) $(PIPE_REDUCED)/3_1_gplace.odb flow/place.tcl $(LIBRARY) \
	  $(PIPE_REDUCED_SETUP) $(PIPE_REDUCED_CLOCK) $(wildcard $(dir $(PIPE_SDC))*) $(SIGNOFF_SDC)
$(PIPE_REDUCED)/3_place.odb: $(PIPE_REDUCED)/stamps/place
	$(call run,ingress_pipe_reduced,$(PIPE_SDC),,$(OPENROAD) flow/place.tcl,3_place,$(PIPE_CHECKS))

# The base's chains as its final database has them, one element a line
$(PIPE_REDUCED)/stamps/base_chains: FORCE | $(PIPE)/$(PIPE_BASE_ORDER).odb
	@$(call STAMP,$(PIPE_CHECKS)) $(PIPE)/$(PIPE_BASE_ORDER).odb flow/scan_base_order.tcl flow/scripts/scan_keep.tcl \
	  flow/lib/kit.tcl flow/lib/stage.tcl $(PIPE_REDUCED_SETUP)
$(PIPE_REDUCED)/base_chains.txt: $(PIPE_REDUCED)/stamps/base_chains
	$(call run,ingress_pipe_reduced,$(PIPE_SDC),,FLOW_BASE_DB=$(CURDIR)/$(PIPE)/$(PIPE_BASE_ORDER).odb \
	  $(OPENROAD) flow/scan_base_order.tcl,base_chains,$(PIPE_CHECKS))

$(PIPE_REDUCED)/stamps/cts: FORCE | $(PIPE_REDUCED)/3_place.odb $(PIPE_REDUCED)/base_chains.txt
	@$(call STAMP,$(PIPE_CHECKS)) $(PIPE_REDUCED)/3_place.odb $(PIPE_REDUCED)/base_chains.txt flow/cts.tcl flow/lib/repair.tcl \
	  flow/scripts/scan_order.tcl flow/scripts/scan_keep.tcl $(LIBRARY) $(PIPE_REDUCED_SETUP) $(PIPE_REDUCED_CLOCK) \
	  flow/ingress_pipe/tree.tcl flow/ingress_pipe_reduced/tree.tcl flow/lib/gates.tcl flow/lib/taps.tcl \
	  $(wildcard $(dir $(PIPE_SDC))*) $(SIGNOFF_SDC)
$(PIPE_REDUCED)/4_cts.odb: $(PIPE_REDUCED)/stamps/cts
	$(call run,ingress_pipe_reduced,$(PIPE_SDC),,$(OPENROAD) flow/cts.tcl,4_cts,$(PIPE_CHECKS))

$(PIPE_REDUCED)/stamps/grt: FORCE | $(PIPE_REDUCED)/4_cts.odb
	@$(call STAMP,$(PIPE_CHECKS)) $(PIPE_REDUCED)/4_cts.odb flow/global_route.tcl flow/lib/repair.tcl $(LIBRARY) \
	  $(PIPE_REDUCED_SETUP) $(PIPE_REDUCED_CLOCK) $(wildcard $(dir $(PIPE_SDC))*) $(SIGNOFF_SDC)
$(PIPE_REDUCED)/5_1_grt.odb: $(PIPE_REDUCED)/stamps/grt
	$(call run,ingress_pipe_reduced,$(PIPE_SDC),,$(OPENROAD) flow/global_route.tcl,5_1_grt,$(PIPE_CHECKS))

$(PIPE_REDUCED)/stamps/route: FORCE | $(PIPE_REDUCED)/5_1_grt.odb
	@$(call STAMP,$(PIPE_CHECKS)) $(PIPE_REDUCED)/5_1_grt.odb flow/detail_route.tcl $(LIBRARY) $(PIPE_REDUCED_SETUP)
$(PIPE_REDUCED)/5_route.odb: $(PIPE_REDUCED)/stamps/route
	$(call run,ingress_pipe_reduced,$(PIPE_SDC),,$(OPENROAD) flow/detail_route.tcl,5_route,$(PIPE_CHECKS))

$(PIPE_REDUCED)/stamps/eco: FORCE | $(PIPE_REDUCED)/5_route.odb
	@$(call STAMP,$(PIPE_CHECKS)) $(PIPE_REDUCED)/5_route.odb flow/extract.tcl flow/eco.tcl flow/lib/repair.tcl flow/lib/eco.tcl \
	  flow/ingress_pipe/eco.tcl flow/ingress_pipe_reduced/eco.tcl $(LIBRARY) $(PIPE_REDUCED_SETUP) $(PIPE_REDUCED_CLOCK) \
	  $(wildcard $(dir $(PIPE_SDC))*) $(SIGNOFF_SDC)
$(PIPE_REDUCED)/5_2_eco.odb: $(PIPE_REDUCED)/stamps/eco
	$(call run,ingress_pipe_reduced,$(PIPE_SDC),,FLOW_EXTRACT_STAGE=5_route $(OPENROAD) flow/extract.tcl,5_2_extract,$(PIPE_CHECKS))
	$(call run,ingress_pipe_reduced,$(PIPE_SDC),,$(OPENROAD) flow/eco.tcl,5_2_eco,$(PIPE_CHECKS))

$(PIPE_REDUCED)/stamps/final: FORCE | $(PIPE_REDUCED)/5_2_eco.odb
	@$(call STAMP,$(PIPE_CHECKS)) $(PIPE_REDUCED)/5_2_eco.odb flow/final.tcl $(LIBRARY) \
	  $(PIPE_REDUCED_SETUP) $(PIPE_REDUCED_CLOCK) $(wildcard $(dir $(PIPE_SDC))*) $(SIGNOFF_SDC)
$(PIPE_REDUCED)/6_final.odb: $(PIPE_REDUCED)/stamps/final
	$(call run,ingress_pipe_reduced,$(PIPE_SDC),,$(OPENROAD) flow/final.tcl,6_final,$(PIPE_CHECKS))

$(PIPE_REDUCED)/6_final.gds: $(PIPE_REDUCED)/6_final.odb flow/scripts/gds.py
	$(call run,ingress_pipe_reduced,$(PIPE_SDC),,$(KLAYOUT_GDS) -rd def_file=$(PIPE_REDUCED)/6_final.def -rd top=ingress_pipe \
	  -rd lefs="$(KIT_LEFS)" -rd gds="$(KIT_GDS)" -rd out=$@ -r flow/scripts/gds.py,6_gds,$(PIPE_CHECKS))

$(PIPE_REDUCED)/reports/final.png: $(PIPE_REDUCED)/6_final.odb flow/scripts/picture.tcl
	$(call run,ingress_pipe_reduced,$(PIPE_SDC),,FLOW_STAGE=6_final $(PICTURE) flow/scripts/picture.tcl,picture_final,$(PIPE_CHECKS))

$(PIPE_REDUCED)/reports/place.png: $(PIPE_REDUCED)/3_place.odb flow/scripts/picture.tcl
	@command -v xvfb-run > /dev/null || { echo "xvfb-run is missing: apt-get install xvfb"; exit 1; }
	$(call run,ingress_pipe_reduced,$(PIPE_SDC),,$(PICTURE) flow/scripts/picture.tcl,picture,$(PIPE_CHECKS))

# Views for the reduced top, early and final, as for the base
PIPE_REDUCED_EARLY := $(PIPE_REDUCED)/abstract_early
pipe-reduced-early-abstract: $(PIPE_REDUCED_EARLY)/ingress_pipe.lef
$(PIPE_REDUCED)/stamps/abstract_early: FORCE | $(PIPE_REDUCED)/$(PIPE_EARLY).odb
	@$(call STAMP,$(PIPE_CHECKS)) $(PIPE_REDUCED)/$(PIPE_EARLY).odb flow/abstract.tcl flow/lib/taps.tcl $(LIBRARY) \
	  $(PIPE_REDUCED_SETUP) $(PIPE_REDUCED_CLOCK) $(wildcard $(dir $(PIPE_SDC))*) $(SIGNOFF_SDC)
$(PIPE_REDUCED_EARLY)/ingress_pipe.lef: $(PIPE_REDUCED)/stamps/abstract_early
	@fail=0; pids=; for c in ss ff tt; do \
	  ( $(call run,ingress_pipe_reduced,$(PIPE_SDC),,FLOW_CORNER=$$c FLOW_VIEWS=$(PIPE_EARLY) FLOW_VIEW_DIR=abstract_early TIMING_VIEW=1 $(OPENROAD) flow/abstract.tcl,abstract_early_$$c,$(PIPE_CHECKS)) ) & \
	  pids="$$pids $$!"; done; for p in $$pids; do wait $$p || fail=1; done; exit $$fail

$(PIPE_REDUCED)/stamps/abstract: FORCE | $(PIPE_REDUCED)/$(PIPE_VIEWS).odb
	@$(call STAMP,$(PIPE_CHECKS)) $(PIPE_REDUCED)/$(PIPE_VIEWS).odb flow/abstract.tcl flow/lib/taps.tcl $(LIBRARY) \
	  $(PIPE_REDUCED_SETUP) $(PIPE_REDUCED_CLOCK) $(wildcard $(dir $(PIPE_SDC))*) $(SIGNOFF_SDC)
$(PIPE_REDUCED)/abstract/ingress_pipe.lef: $(PIPE_REDUCED)/stamps/abstract
	@fail=0; pids=; for c in ss ff tt; do \
	  ( $(call run,ingress_pipe_reduced,$(PIPE_SDC),,FLOW_CORNER=$$c FLOW_VIEWS=$(PIPE_VIEWS) TIMING_VIEW=1 $(OPENROAD) flow/abstract.tcl,abstract_$$c,$(PIPE_CHECKS)) ) & \
	  pids="$$pids $$!"; done; for p in $$pids; do wait $$p || fail=1; done; exit $$fail

# INGRESS_CLUSTER, REDUCED
# The flow finds a hardened block's views at build/BLOCK/VIEWS, so the reduced top names the
# reduced partition's folders relative to the base partition's.
REDUCED_EARLY_VIEWS := FLOW_VIEW_DIR=../ingress_pipe_reduced/abstract_early
REDUCED_VIEWS := FLOW_VIEW_DIR=../ingress_pipe_reduced/abstract
TOP_REDUCED_EARLY_VIEWS := $(wildcard $(dir $(TOP_SDC))*) $(SIGNOFF_SDC) $(PIPE_REDUCED_EARLY)/ingress_pipe.*.lib
TOP_REDUCED_VIEWS := $(wildcard $(dir $(TOP_SDC))*) $(SIGNOFF_SDC) $(PIPE_REDUCED)/abstract/ingress_pipe.*.lib \
  $(PIPE_REDUCED)/abstract/ingress_pipe.lef

top-reduced: top-reduced-gds
top-reduced-floorplan: $(TOP_REDUCED)/2_floorplan.odb
top-reduced-gplace: $(TOP_REDUCED)/3_1_gplace.odb
top-reduced-place: $(TOP_REDUCED)/3_place.odb $(TOP_REDUCED)/reports/place.png
top-reduced-cts: $(TOP_REDUCED)/4_cts.odb
top-reduced-grt: $(TOP_REDUCED)/5_1_grt.odb
top-reduced-route: $(TOP_REDUCED)/5_route.odb
top-reduced-eco: $(TOP_REDUCED)/5_2_eco.odb
top-reduced-final: $(TOP_REDUCED)/6_final.odb
top-reduced-gds: $(TOP_REDUCED)/6_final.gds $(TOP_REDUCED)/reports/final.png

$(TOP_REDUCED)/1_synth.v: $(TOP)/1_synth.v
	mkdir -p $(@D) && cp $< $@.partial && mv $@.partial $@

$(TOP_REDUCED)/stamps/floorplan: FORCE | $(TOP_REDUCED)/1_synth.v $(PIPE_REDUCED_EARLY)/ingress_pipe.lef
	@$(call STAMP,$(TOP_CHECKS)) $(TOP_REDUCED)/1_synth.v flow/floorplan.tcl $(LIBRARY) $(TOP_REDUCED_SETUP) \
	  flow/ingress_cluster/floorplan.tcl flow/ingress_cluster_reduced/floorplan.tcl $(PIPE_REDUCED_EARLY)/ingress_pipe.lef
$(TOP_REDUCED)/2_floorplan.odb: $(TOP_REDUCED)/stamps/floorplan
	$(call run,ingress_cluster_reduced,$(TOP_SDC),,$(REDUCED_EARLY_VIEWS) $(OPENROAD) flow/floorplan.tcl,2_floorplan,$(TOP_CHECKS))

$(TOP_REDUCED)/stamps/gplace: FORCE | $(TOP_REDUCED)/2_floorplan.odb
	@$(call STAMP,$(TOP_CHECKS)) $(TOP_REDUCED)/2_floorplan.odb flow/global_place.tcl flow/scripts/scan.tcl flow/scripts/scan_top.tcl \
	  $(LIBRARY) $(TOP_REDUCED_SETUP) $(TOP_REDUCED_CLOCK) $(TOP_REDUCED_EARLY_VIEWS)
$(TOP_REDUCED)/3_1_gplace.odb: $(TOP_REDUCED)/stamps/gplace
	$(call run,ingress_cluster_reduced,$(TOP_SDC),,$(REDUCED_EARLY_VIEWS) $(OPENROAD) flow/global_place.tcl,3_1_gplace,$(TOP_CHECKS))

$(TOP_REDUCED)/stamps/place: FORCE | $(TOP_REDUCED)/3_1_gplace.odb
	@$(call STAMP,$(TOP_CHECKS)) $(TOP_REDUCED)/3_1_gplace.odb flow/place.tcl $(LIBRARY) $(TOP_REDUCED_SETUP) \
	  $(TOP_REDUCED_CLOCK) $(TOP_REDUCED_EARLY_VIEWS)
$(TOP_REDUCED)/3_place.odb: $(TOP_REDUCED)/stamps/place
	$(call run,ingress_cluster_reduced,$(TOP_SDC),,$(REDUCED_EARLY_VIEWS) $(OPENROAD) flow/place.tcl,3_place,$(TOP_CHECKS))

$(TOP_REDUCED)/stamps/base_chains: FORCE | $(TOP)/$(TOP_BASE_ORDER).odb
	@$(call STAMP,$(TOP_CHECKS)) $(TOP)/$(TOP_BASE_ORDER).odb flow/scan_base_order.tcl flow/scripts/scan_keep.tcl \
	  flow/lib/kit.tcl flow/lib/stage.tcl $(TOP_REDUCED_SETUP)
$(TOP_REDUCED)/base_chains.txt: $(TOP_REDUCED)/stamps/base_chains
	$(call run,ingress_cluster_reduced,$(TOP_SDC),,FLOW_BASE_DB=$(CURDIR)/$(TOP)/$(TOP_BASE_ORDER).odb \
	  $(OPENROAD) flow/scan_base_order.tcl,base_chains,$(TOP_CHECKS))

$(TOP_REDUCED)/stamps/cts: FORCE | $(TOP_REDUCED)/3_place.odb $(TOP_REDUCED)/base_chains.txt
	@$(call STAMP,$(TOP_CHECKS)) $(TOP_REDUCED)/3_place.odb $(TOP_REDUCED)/base_chains.txt flow/cts.tcl flow/lib/repair.tcl flow/scripts/scan_keep.tcl \
	  $(LIBRARY) $(TOP_REDUCED_SETUP) $(TOP_REDUCED_CLOCK) flow/ingress_cluster/tree.tcl flow/ingress_cluster_reduced/tree.tcl \
	  flow/lib/gates.tcl flow/lib/taps.tcl $(PIPE_REDUCED_EARLY)/ingress_pipe.ss.latency $(TOP_REDUCED_EARLY_VIEWS)
$(TOP_REDUCED)/4_cts.odb: $(TOP_REDUCED)/stamps/cts
	$(call run,ingress_cluster_reduced,$(TOP_SDC),,$(REDUCED_EARLY_VIEWS) $(OPENROAD) flow/cts.tcl,4_cts,$(TOP_CHECKS))

$(TOP_REDUCED)/stamps/grt: FORCE | $(TOP_REDUCED)/4_cts.odb
	@$(call STAMP,$(TOP_CHECKS)) $(TOP_REDUCED)/4_cts.odb flow/global_route.tcl flow/lib/repair.tcl $(LIBRARY) $(TOP_REDUCED_SETUP) \
	  $(TOP_REDUCED_CLOCK) $(TOP_REDUCED_EARLY_VIEWS)
$(TOP_REDUCED)/5_1_grt.odb: $(TOP_REDUCED)/stamps/grt
	$(call run,ingress_cluster_reduced,$(TOP_SDC),,$(REDUCED_EARLY_VIEWS) $(OPENROAD) flow/global_route.tcl,5_1_grt,$(TOP_CHECKS))

$(TOP_REDUCED)/stamps/route: FORCE | $(TOP_REDUCED)/5_1_grt.odb
	@$(call STAMP,$(TOP_CHECKS)) $(TOP_REDUCED)/5_1_grt.odb flow/detail_route.tcl $(LIBRARY) $(TOP_REDUCED_SETUP)
$(TOP_REDUCED)/5_route.odb: $(TOP_REDUCED)/stamps/route
	$(call run,ingress_cluster_reduced,$(TOP_SDC),,$(REDUCED_EARLY_VIEWS) $(OPENROAD) flow/detail_route.tcl,5_route,$(TOP_CHECKS))

$(TOP_REDUCED)/stamps/eco: FORCE | $(TOP_REDUCED)/5_route.odb $(PIPE_REDUCED)/abstract/ingress_pipe.lef
	@$(call STAMP,$(TOP_CHECKS)) $(TOP_REDUCED)/5_route.odb flow/extract.tcl flow/eco.tcl flow/lib/eco.tcl flow/ingress_cluster/eco.tcl \
	  flow/ingress_cluster_reduced/eco.tcl $(LIBRARY) $(TOP_REDUCED_SETUP) $(TOP_REDUCED_CLOCK) $(TOP_REDUCED_VIEWS)
$(TOP_REDUCED)/5_2_eco.odb: $(TOP_REDUCED)/stamps/eco
	@$(call same_pins,$(PIPE_REDUCED_EARLY)/ingress_pipe.lef,$(PIPE_REDUCED)/abstract/ingress_pipe.lef,$(TOP_REDUCED))
	$(call run,ingress_cluster_reduced,$(TOP_SDC),,FLOW_EXTRACT_STAGE=5_route $(OPENROAD) flow/extract.tcl,5_2_extract,$(TOP_CHECKS))
	$(call run,ingress_cluster_reduced,$(TOP_SDC),,$(REDUCED_VIEWS) $(OPENROAD) flow/eco.tcl,5_2_eco,$(TOP_CHECKS))

$(TOP_REDUCED)/stamps/final: FORCE | $(TOP_REDUCED)/5_2_eco.odb
	@$(call STAMP,$(TOP_CHECKS)) $(TOP_REDUCED)/5_2_eco.odb flow/final.tcl $(LIBRARY) $(TOP_REDUCED_SETUP) \
	  $(TOP_REDUCED_CLOCK) $(TOP_REDUCED_VIEWS)
$(TOP_REDUCED)/6_final.odb: $(TOP_REDUCED)/stamps/final
	$(call run,ingress_cluster_reduced,$(TOP_SDC),,$(REDUCED_VIEWS) $(OPENROAD) flow/final.tcl,6_final,$(TOP_CHECKS))

$(TOP_REDUCED)/6_final.gds: $(TOP_REDUCED)/6_final.odb $(PIPE_REDUCED)/6_final.gds flow/scripts/gds.py
	$(call run,ingress_cluster_reduced,$(TOP_SDC),,$(KLAYOUT_GDS) -rd def_file=$(TOP_REDUCED)/6_final.def -rd top=ingress_cluster \
	  -rd lefs="$(KIT_LEFS) $(PIPE_REDUCED)/abstract/ingress_pipe.lef" -rd gds="$(KIT_GDS) $(PIPE_REDUCED)/6_final.gds" -rd out=$@ \
	  -r flow/scripts/gds.py,6_gds,$(TOP_CHECKS))

$(TOP_REDUCED)/reports/final.png: $(TOP_REDUCED)/6_final.odb flow/scripts/picture.tcl
	$(call run,ingress_cluster_reduced,$(TOP_SDC),,FLOW_STAGE=6_final $(PICTURE) flow/scripts/picture.tcl,picture_final,$(TOP_CHECKS))

$(TOP_REDUCED)/reports/place.png: $(TOP_REDUCED)/3_place.odb flow/scripts/picture.tcl
	@command -v xvfb-run > /dev/null || { echo "xvfb-run is missing: apt-get install xvfb"; exit 1; }
	$(call run,ingress_cluster_reduced,$(TOP_SDC),,$(PICTURE) flow/scripts/picture.tcl,picture,$(TOP_CHECKS))

# SIGN-OFF, REDUCED
# Both reduced levels to GDS, the signoff command on their configurations, whose [frozen]
# tables read the base's final databases, the project's own checks and the pin comparison
signoff-reduced: pipe-reduced top-reduced
	SIGNOFF_THREADS=$(THREADS) SIGNOFF_REVISION=reduced bash scripts/signoff.sh

clean-pipe-reduced:
	rm -rf $(PIPE_REDUCED)/stamps $(PIPE_REDUCED)/logs $(PIPE_REDUCED)/reports $(PIPE_REDUCED)/abstract \
	  $(PIPE_REDUCED)/abstract_early $(PIPE_REDUCED)/*.odb $(PIPE_REDUCED)/*.v $(PIPE_REDUCED)/base_chains.txt

clean-top-reduced:
	rm -rf $(TOP_REDUCED)/stamps $(TOP_REDUCED)/logs $(TOP_REDUCED)/reports $(TOP_REDUCED)/*.odb $(TOP_REDUCED)/*.v \
	  $(TOP_REDUCED)/base_chains.txt
