THREADS := 8
BUILD := build

export FLOW_ROOT := $(CURDIR)
export FLOW_BUILD := $(CURDIR)/$(BUILD)
export FLOW_CACHE := $(CURDIR)/$(BUILD)/kit
export FLOW_THREADS := $(THREADS)
export FLOW_HOME ?= /opt/orfs/flow
# ABC hangs when TMPDIR is long
export TMPDIR := /tmp

PIPE := $(BUILD)/ingress_pipe
TOP := $(BUILD)/ingress_cluster

PIPE_RTL ?= $(shell tclsh flow/scripts/sources.tcl . ingress_pipe)
TOP_RTL ?= $(shell tclsh flow/scripts/sources.tcl . ingress_cluster)
PIPE_SDC ?= constraints/ingress_pipe/func.sdc
TOP_SDC ?= constraints/ingress_cluster/func.sdc

# A stage is redone when the hash of its inputs changes, not their dates. The note adds the
# tool versions, the thread count and the check setting, which change results too.
TOOLS := $(shell yosys -V; openroad -version)
STAMP = STAMP_BUILD=$(BUILD) flow/scripts/stamp.sh $@ "$(TOOLS) threads=$(THREADS) checks=$(1)"
LIBRARY := flow/lib/kit.tcl flow/lib/sources.tcl flow/lib/stage.tcl flow/lib/checks.tcl flow/lib/pins.tcl
SIGNOFF_SDC := /opt/signoff/sdc.tcl
PIPE_SETUP := flow/ingress_pipe/setup.tcl
TOP_SETUP := flow/ingress_cluster/setup.tcl

# PIPE_CHECKS=report or TOP_CHECKS=report turns that level's checks into warnings
PIPE_CHECKS ?= stop
TOP_CHECKS ?= stop
TOP_SYNTH_CHECKS ?= stop

# $(call run,BLOCK,SDC,RTL,COMMAND,LOG,CHECKS)
run = mkdir -p $(BUILD)/$(1)/logs && \
  FLOW_CHECKS=$(6) FLOW_BLOCK=$(1) FLOW_OUT=$(FLOW_BUILD)/$(1) FLOW_SDC=$(CURDIR)/$(2) RTL_FILES="$(3)" \
  $(4) > $(BUILD)/$(1)/logs/$(5).log 2>&1 \
  || { tail -n 30 $(BUILD)/$(1)/logs/$(5).log; echo "$(1) $(5) failed, see $(BUILD)/$(1)/logs/$(5).log"; exit 1; }
YOSYS := yosys -c
OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
# The GUI needs an X display: Debian's xvfb gives one
PICTURE := timeout 600 xvfb-run -a openroad -no_init -no_splash -gui -threads $(THREADS)

.DELETE_ON_ERROR:
.PHONY: all pipe top place signoff ci ci-flow early model bench clean-pipe clean-top FORCE \
  pipe-synth pipe-floorplan pipe-gplace pipe-place pipe-abstract pipe-early-abstract pipe-cts pipe-grt pipe-route pipe-eco pipe-final pipe-gds \
  top-synth top-floorplan top-gplace top-place top-cts top-grt top-route top-eco top-final top-gds

all: place

place: pipe top

# GDS
# The kit's technology for KLayout, with every LEF named by its full path. The SRAM
# models have an abstract only, so their cells stay empty in the stream.
KIT := $(FLOW_HOME)/platforms/asap7
KIT_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(KIT)/lef/fakeram_256x128.lef $(KIT)/lef/fakeram_256x64.lef
KIT_GDS := $(foreach vt,L R SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT_GDS := klayout -zz -rd tech_file=$(KIT)/KLayout/asap7.lyt -rd allow_empty=fakeram_

# INGRESS_PIPE
pipe: pipe-gds pipe-abstract
pipe-synth: $(PIPE)/1_synth.v
pipe-floorplan: $(PIPE)/2_floorplan.odb
pipe-gplace: $(PIPE)/3_1_gplace.odb
pipe-place: $(PIPE)/3_place.odb $(PIPE)/reports/place.png
pipe-abstract: $(PIPE)/abstract/ingress_pipe.lef
pipe-cts: $(PIPE)/4_cts.odb
pipe-grt: $(PIPE)/5_1_grt.odb
pipe-route: $(PIPE)/5_route.odb
pipe-eco: $(PIPE)/5_2_eco.odb
pipe-final: $(PIPE)/6_final.odb
pipe-gds: $(PIPE)/6_final.gds $(PIPE)/reports/final.png

$(PIPE)/stamps/synth: FORCE
	@$(call STAMP,$(PIPE_CHECKS)) $(PIPE_RTL) flow/synth.tcl flow/scripts/abc.script $(LIBRARY) $(PIPE_SETUP)
$(PIPE)/1_synth.v: $(PIPE)/stamps/synth
	$(call run,ingress_pipe,$(PIPE_SDC),$(PIPE_RTL),$(YOSYS) flow/synth.tcl,1_synth,$(PIPE_CHECKS))

$(PIPE)/stamps/floorplan: FORCE | $(PIPE)/1_synth.v
	@$(call STAMP,$(PIPE_CHECKS)) $(PIPE)/1_synth.v flow/floorplan.tcl $(LIBRARY) $(PIPE_SETUP) flow/ingress_pipe/floorplan.tcl
$(PIPE)/2_floorplan.odb: $(PIPE)/stamps/floorplan
	$(call run,ingress_pipe,$(PIPE_SDC),,$(OPENROAD) flow/floorplan.tcl,2_floorplan,$(PIPE_CHECKS))

$(PIPE)/stamps/gplace: FORCE | $(PIPE)/2_floorplan.odb
	@$(call STAMP,$(PIPE_CHECKS)) $(PIPE)/2_floorplan.odb flow/global_place.tcl flow/scripts/scan.tcl $(LIBRARY) \
	  $(PIPE_SETUP) flow/ingress_pipe/clock.tcl $(wildcard $(dir $(PIPE_SDC))*) $(SIGNOFF_SDC)
$(PIPE)/3_1_gplace.odb: $(PIPE)/stamps/gplace
	$(call run,ingress_pipe,$(PIPE_SDC),,$(OPENROAD) flow/global_place.tcl,3_1_gplace,$(PIPE_CHECKS))

$(PIPE)/stamps/place: FORCE | $(PIPE)/3_1_gplace.odb
	@$(call STAMP,$(PIPE_CHECKS)) $(PIPE)/3_1_gplace.odb flow/place.tcl $(LIBRARY) \
	  $(PIPE_SETUP) flow/ingress_pipe/clock.tcl $(wildcard $(dir $(PIPE_SDC))*) $(SIGNOFF_SDC)
$(PIPE)/3_place.odb: $(PIPE)/stamps/place
	$(call run,ingress_pipe,$(PIPE_SDC),,$(OPENROAD) flow/place.tcl,3_place,$(PIPE_CHECKS))

$(PIPE)/stamps/cts: FORCE | $(PIPE)/3_place.odb
	@$(call STAMP,$(PIPE_CHECKS)) $(PIPE)/3_place.odb flow/cts.tcl flow/lib/repair.tcl flow/scripts/scan_order.tcl $(LIBRARY) \
	  $(PIPE_SETUP) flow/ingress_pipe/clock.tcl flow/ingress_pipe/tree.tcl flow/lib/gates.tcl flow/lib/taps.tcl $(wildcard $(dir $(PIPE_SDC))*) $(SIGNOFF_SDC)
$(PIPE)/4_cts.odb: $(PIPE)/stamps/cts
	$(call run,ingress_pipe,$(PIPE_SDC),,$(OPENROAD) flow/cts.tcl,4_cts,$(PIPE_CHECKS))

$(PIPE)/stamps/grt: FORCE | $(PIPE)/4_cts.odb
	@$(call STAMP,$(PIPE_CHECKS)) $(PIPE)/4_cts.odb flow/global_route.tcl flow/lib/repair.tcl $(LIBRARY) \
	  $(PIPE_SETUP) flow/ingress_pipe/clock.tcl $(wildcard $(dir $(PIPE_SDC))*) $(SIGNOFF_SDC)
$(PIPE)/5_1_grt.odb: $(PIPE)/stamps/grt
	$(call run,ingress_pipe,$(PIPE_SDC),,$(OPENROAD) flow/global_route.tcl,5_1_grt,$(PIPE_CHECKS))

$(PIPE)/stamps/route: FORCE | $(PIPE)/5_1_grt.odb
	@$(call STAMP,$(PIPE_CHECKS)) $(PIPE)/5_1_grt.odb flow/detail_route.tcl $(LIBRARY) $(PIPE_SETUP)
$(PIPE)/5_route.odb: $(PIPE)/stamps/route
	$(call run,ingress_pipe,$(PIPE_SDC),,$(OPENROAD) flow/detail_route.tcl,5_route,$(PIPE_CHECKS))

$(PIPE)/stamps/eco: FORCE | $(PIPE)/5_route.odb
	@$(call STAMP,$(PIPE_CHECKS)) $(PIPE)/5_route.odb flow/extract.tcl flow/eco.tcl flow/lib/repair.tcl flow/lib/eco.tcl flow/ingress_pipe/eco.tcl $(LIBRARY) $(PIPE_SETUP) \
	  flow/ingress_pipe/clock.tcl $(wildcard $(dir $(PIPE_SDC))*) $(SIGNOFF_SDC)
$(PIPE)/5_2_eco.odb: $(PIPE)/stamps/eco
	$(call run,ingress_pipe,$(PIPE_SDC),,FLOW_EXTRACT_STAGE=5_route $(OPENROAD) flow/extract.tcl,5_2_extract,$(PIPE_CHECKS))
	$(call run,ingress_pipe,$(PIPE_SDC),,$(OPENROAD) flow/eco.tcl,5_2_eco,$(PIPE_CHECKS))

$(PIPE)/stamps/final: FORCE | $(PIPE)/5_2_eco.odb
	@$(call STAMP,$(PIPE_CHECKS)) $(PIPE)/5_2_eco.odb flow/final.tcl $(LIBRARY) \
	  $(PIPE_SETUP) flow/ingress_pipe/clock.tcl $(wildcard $(dir $(PIPE_SDC))*) $(SIGNOFF_SDC)
$(PIPE)/6_final.odb: $(PIPE)/stamps/final
	$(call run,ingress_pipe,$(PIPE_SDC),,$(OPENROAD) flow/final.tcl,6_final,$(PIPE_CHECKS))

$(PIPE)/6_final.gds: $(PIPE)/6_final.odb flow/scripts/gds.py
	$(call run,ingress_pipe,$(PIPE_SDC),,$(KLAYOUT_GDS) -rd def_file=$(PIPE)/6_final.def -rd top=ingress_pipe \
	  -rd lefs="$(KIT_LEFS)" -rd gds="$(KIT_GDS)" -rd out=$@ -r flow/scripts/gds.py,6_gds,$(PIPE_CHECKS))

$(PIPE)/reports/final.png: $(PIPE)/6_final.odb flow/scripts/picture.tcl
	$(call run,ingress_pipe,$(PIPE_SDC),,FLOW_STAGE=6_final $(PICTURE) flow/scripts/picture.tcl,picture_final,$(PIPE_CHECKS))

$(PIPE)/reports/place.png: $(PIPE)/3_place.odb flow/scripts/picture.tcl
	@command -v xvfb-run > /dev/null || { echo "xvfb-run is missing: apt-get install xvfb"; exit 1; }
	$(call run,ingress_pipe,$(PIPE_SDC),,$(PICTURE) flow/scripts/picture.tcl,picture,$(PIPE_CHECKS))

# The top reads the partition as a macro: one LEF, and one Liberty view per corner, each
# written in a session of its own; the three sessions run side by side. Two sets are
# written. The top is implemented up to its detailed route against the early views
# (abstract_early, from PIPE_EARLY, the partition after its global route), so that the top
# starts while the partition is routed; its ECO and final stages, the GDS
# and sign-off read the views of the routed partition (abstract, from PIPE_VIEWS, with the
# extracted parasitics). The LEF is the same in both. CI's views both come from the partition's
# global placement (PIPE_VIEWS=3_1_gplace PIPE_EARLY=3_1_gplace).
PIPE_VIEWS ?= 6_final
PIPE_EARLY ?= 5_1_grt
EARLY := $(PIPE)/abstract_early
pipe-early-abstract: $(EARLY)/ingress_pipe.lef
$(PIPE)/stamps/abstract_early: FORCE | $(PIPE)/$(PIPE_EARLY).odb
	@$(call STAMP,$(PIPE_CHECKS)) $(PIPE)/$(PIPE_EARLY).odb flow/abstract.tcl flow/lib/taps.tcl $(LIBRARY) \
	  $(PIPE_SETUP) flow/ingress_pipe/clock.tcl $(wildcard $(dir $(PIPE_SDC))*) $(SIGNOFF_SDC)
$(EARLY)/ingress_pipe.lef: $(PIPE)/stamps/abstract_early
	@fail=0; pids=; for c in ss ff tt; do \
	  ( $(call run,ingress_pipe,$(PIPE_SDC),,FLOW_CORNER=$$c FLOW_VIEWS=$(PIPE_EARLY) FLOW_VIEW_DIR=abstract_early TIMING_VIEW=1 $(OPENROAD) flow/abstract.tcl,abstract_early_$$c,$(PIPE_CHECKS)) ) & \
	  pids="$$pids $$!"; done; for p in $$pids; do wait $$p || fail=1; done; exit $$fail

$(PIPE)/stamps/abstract: FORCE | $(PIPE)/$(PIPE_VIEWS).odb
	@$(call STAMP,$(PIPE_CHECKS)) $(PIPE)/$(PIPE_VIEWS).odb flow/abstract.tcl flow/lib/taps.tcl $(LIBRARY) \
	  $(PIPE_SETUP) flow/ingress_pipe/clock.tcl $(wildcard $(dir $(PIPE_SDC))*) $(SIGNOFF_SDC)
$(PIPE)/abstract/ingress_pipe.lef: $(PIPE)/stamps/abstract
	@fail=0; pids=; for c in ss ff tt; do \
	  ( $(call run,ingress_pipe,$(PIPE_SDC),,FLOW_CORNER=$$c FLOW_VIEWS=$(PIPE_VIEWS) TIMING_VIEW=1 $(OPENROAD) flow/abstract.tcl,abstract_$$c,$(PIPE_CHECKS)) ) & \
	  pids="$$pids $$!"; done; for p in $$pids; do wait $$p || fail=1; done; exit $$fail

# $(call same_pins,EARLY_LEF,FINAL_LEF,FOLDER)
# The top is placed and routed against the partition's early LEF and finished against its
# final one. Their pins must agree. Their obstructions cover the partition's occupied extent,
# which the route can widen by a few nanometres (142.692 against 142.727 um in R30's views);
# the top keeps its own M2 to M5 off the partitions in its floorplan, so such a difference
# is printed and the stage goes on.
same_pins = sed '/^  OBS/,/^  END$$/d' $(1) > $(3)/pins_early.lef && sed '/^  OBS/,/^  END$$/d' $(2) > $(3)/pins_final.lef && \
  { cmp -s $(3)/pins_early.lef $(3)/pins_final.lef || { echo "the partition's LEF pins differ between its early views, \
  which the top was placed and routed against, and its final views"; exit 1; }; } && \
  { cmp -s $(1) $(2) || { echo "note: the partition's LEF obstructions differ between its early and final views:"; \
  diff $(1) $(2) | grep RECT | sort | uniq -c | head -n 4; }; }

# INGRESS_CLUSTER
top: top-gds
top-synth: $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-gplace: $(TOP)/3_1_gplace.odb
top-place: $(TOP)/3_place.odb $(TOP)/reports/place.png
top-cts: $(TOP)/4_cts.odb
top-grt: $(TOP)/5_1_grt.odb
top-route: $(TOP)/5_route.odb
top-eco: $(TOP)/5_2_eco.odb
top-final: $(TOP)/6_final.odb
top-gds: $(TOP)/6_final.gds $(TOP)/reports/final.png

$(TOP)/stamps/synth: FORCE | $(EARLY)/ingress_pipe.lef
	@$(call STAMP,$(TOP_SYNTH_CHECKS)) $(TOP_RTL) flow/synth.tcl flow/scripts/abc.script $(LIBRARY) $(TOP_SETUP) $(EARLY)/ingress_pipe.ss.lib
$(TOP)/1_synth.v: $(TOP)/stamps/synth
	$(call run,ingress_cluster,$(TOP_SDC),$(TOP_RTL),FLOW_VIEW_DIR=abstract_early $(YOSYS) flow/synth.tcl,1_synth,$(TOP_SYNTH_CHECKS))

$(TOP)/stamps/floorplan: FORCE | $(TOP)/1_synth.v
	@$(call STAMP,$(TOP_CHECKS)) $(TOP)/1_synth.v flow/floorplan.tcl $(LIBRARY) $(TOP_SETUP) flow/ingress_cluster/floorplan.tcl \
	  $(EARLY)/ingress_pipe.lef
$(TOP)/2_floorplan.odb: $(TOP)/stamps/floorplan
	$(call run,ingress_cluster,$(TOP_SDC),,FLOW_VIEW_DIR=abstract_early $(OPENROAD) flow/floorplan.tcl,2_floorplan,$(TOP_CHECKS))

$(TOP)/stamps/gplace: FORCE | $(TOP)/2_floorplan.odb
	@$(call STAMP,$(TOP_CHECKS)) $(TOP)/2_floorplan.odb flow/global_place.tcl flow/scripts/scan.tcl flow/scripts/scan_top.tcl $(LIBRARY) $(TOP_SETUP) \
	  flow/ingress_cluster/clock.tcl $(wildcard $(dir $(TOP_SDC))*) $(SIGNOFF_SDC) $(EARLY)/ingress_pipe.*.lib
$(TOP)/3_1_gplace.odb: $(TOP)/stamps/gplace
	$(call run,ingress_cluster,$(TOP_SDC),,FLOW_VIEW_DIR=abstract_early $(OPENROAD) flow/global_place.tcl,3_1_gplace,$(TOP_CHECKS))

$(TOP)/stamps/place: FORCE | $(TOP)/3_1_gplace.odb
	@$(call STAMP,$(TOP_CHECKS)) $(TOP)/3_1_gplace.odb flow/place.tcl $(LIBRARY) $(TOP_SETUP) \
	  flow/ingress_cluster/clock.tcl $(wildcard $(dir $(TOP_SDC))*) $(SIGNOFF_SDC) $(EARLY)/ingress_pipe.*.lib
$(TOP)/3_place.odb: $(TOP)/stamps/place
	$(call run,ingress_cluster,$(TOP_SDC),,FLOW_VIEW_DIR=abstract_early $(OPENROAD) flow/place.tcl,3_place,$(TOP_CHECKS))

TOP_EARLY_VIEWS := $(wildcard $(dir $(TOP_SDC))*) $(SIGNOFF_SDC) $(EARLY)/ingress_pipe.*.lib
TOP_VIEWS := $(wildcard $(dir $(TOP_SDC))*) $(SIGNOFF_SDC) $(PIPE)/abstract/ingress_pipe.*.lib $(PIPE)/abstract/ingress_pipe.lef

$(TOP)/stamps/cts: FORCE | $(TOP)/3_place.odb
	@$(call STAMP,$(TOP_CHECKS)) $(TOP)/3_place.odb flow/cts.tcl flow/lib/repair.tcl $(LIBRARY) $(TOP_SETUP) flow/ingress_cluster/clock.tcl \
	  flow/ingress_cluster/tree.tcl flow/lib/gates.tcl flow/lib/taps.tcl $(EARLY)/ingress_pipe.ss.latency $(TOP_EARLY_VIEWS)
$(TOP)/4_cts.odb: $(TOP)/stamps/cts
	$(call run,ingress_cluster,$(TOP_SDC),,FLOW_VIEW_DIR=abstract_early $(OPENROAD) flow/cts.tcl,4_cts,$(TOP_CHECKS))

$(TOP)/stamps/grt: FORCE | $(TOP)/4_cts.odb
	@$(call STAMP,$(TOP_CHECKS)) $(TOP)/4_cts.odb flow/global_route.tcl flow/lib/repair.tcl $(LIBRARY) $(TOP_SETUP) flow/ingress_cluster/clock.tcl $(TOP_EARLY_VIEWS)
$(TOP)/5_1_grt.odb: $(TOP)/stamps/grt
	$(call run,ingress_cluster,$(TOP_SDC),,FLOW_VIEW_DIR=abstract_early $(OPENROAD) flow/global_route.tcl,5_1_grt,$(TOP_CHECKS))

$(TOP)/stamps/route: FORCE | $(TOP)/5_1_grt.odb
	@$(call STAMP,$(TOP_CHECKS)) $(TOP)/5_1_grt.odb flow/detail_route.tcl $(LIBRARY) $(TOP_SETUP)
$(TOP)/5_route.odb: $(TOP)/stamps/route
	$(call run,ingress_cluster,$(TOP_SDC),,FLOW_VIEW_DIR=abstract_early $(OPENROAD) flow/detail_route.tcl,5_route,$(TOP_CHECKS))

$(TOP)/stamps/eco: FORCE | $(TOP)/5_route.odb $(PIPE)/abstract/ingress_pipe.lef
	@$(call STAMP,$(TOP_CHECKS)) $(TOP)/5_route.odb flow/extract.tcl flow/eco.tcl flow/lib/eco.tcl flow/ingress_cluster/eco.tcl $(LIBRARY) \
	  $(TOP_SETUP) flow/ingress_cluster/clock.tcl $(TOP_VIEWS)
$(TOP)/5_2_eco.odb: $(TOP)/stamps/eco
	@$(call same_pins,$(EARLY)/ingress_pipe.lef,$(PIPE)/abstract/ingress_pipe.lef,$(TOP))
	$(call run,ingress_cluster,$(TOP_SDC),,FLOW_EXTRACT_STAGE=5_route $(OPENROAD) flow/extract.tcl,5_2_extract,$(TOP_CHECKS))
	$(call run,ingress_cluster,$(TOP_SDC),,$(OPENROAD) flow/eco.tcl,5_2_eco,$(TOP_CHECKS))

$(TOP)/stamps/final: FORCE | $(TOP)/5_2_eco.odb
	@$(call STAMP,$(TOP_CHECKS)) $(TOP)/5_2_eco.odb flow/final.tcl $(LIBRARY) $(TOP_SETUP) \
	  flow/ingress_cluster/clock.tcl $(TOP_VIEWS)
$(TOP)/6_final.odb: $(TOP)/stamps/final
	$(call run,ingress_cluster,$(TOP_SDC),,$(OPENROAD) flow/final.tcl,6_final,$(TOP_CHECKS))

$(TOP)/6_final.gds: $(TOP)/6_final.odb $(PIPE)/6_final.gds flow/scripts/gds.py
	$(call run,ingress_cluster,$(TOP_SDC),,$(KLAYOUT_GDS) -rd def_file=$(TOP)/6_final.def -rd top=ingress_cluster \
	  -rd lefs="$(KIT_LEFS) $(PIPE)/abstract/ingress_pipe.lef" -rd gds="$(KIT_GDS) $(PIPE)/6_final.gds" -rd out=$@ \
	  -r flow/scripts/gds.py,6_gds,$(TOP_CHECKS))

$(TOP)/reports/final.png: $(TOP)/6_final.odb flow/scripts/picture.tcl
	$(call run,ingress_cluster,$(TOP_SDC),,FLOW_STAGE=6_final $(PICTURE) flow/scripts/picture.tcl,picture_final,$(TOP_CHECKS))

$(TOP)/reports/place.png: $(TOP)/3_place.odb flow/scripts/picture.tcl
	@command -v xvfb-run > /dev/null || { echo "xvfb-run is missing: apt-get install xvfb"; exit 1; }
	$(call run,ingress_cluster,$(TOP_SDC),,$(PICTURE) flow/scripts/picture.tcl,picture,$(TOP_CHECKS))

# SIGN-OFF
# Both levels to GDS, then the signoff command and the project's own checks
signoff: pipe top
	SIGNOFF_THREADS=$(THREADS) bash scripts/signoff.sh

# CI
# The landing checks that the README names as the test command.
ci:
	CI_THREADS=$(THREADS) bash scripts/ci.sh

# Synthesis, floorplan and global placement of the partition. The stages stop on an
# unconstrained endpoint, a constraint that matches nothing, an illegal or overlapping
# macro, or an unconnected supply pin.
ci-flow: $(PIPE)/3_1_gplace.odb
	@echo "placed database: $(PIPE)/3_1_gplace.odb"

early: $(PIPE)/3_1_gplace.odb
	signoff run signoff/ingress_pipe.toml --early $(PIPE)/3_1_gplace.odb

# MODEL AND BENCH
model:
	model/run.sh

bench:
	signoff run signoff/ingress_cluster.toml --only design,bench

clean-pipe:
	rm -rf $(PIPE)/stamps $(PIPE)/logs $(PIPE)/reports $(PIPE)/abstract $(PIPE)/*.odb $(PIPE)/*.v

clean-top:
	rm -rf $(TOP)/stamps $(TOP)/logs $(TOP)/reports $(TOP)/*.odb $(TOP)/*.v

FORCE:

include flow/handoff.mk
include flow/reduced.mk
